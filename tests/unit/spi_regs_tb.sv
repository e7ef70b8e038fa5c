module spi_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_rst_n;

  always #3.75 clk = ~clk;

  assign spi_rst_n = rst_n && !spi_cs_n;

  // DEVICE UNDER TEST
  logic        req_valid;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [23:0] req_wdata;
  logic        resp_valid;
  logic [23:0] resp_data;

  fusilier_spi u_spi (
    .spi_sclk   (spi_sclk),
    .spi_rst_n  (spi_rst_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .resp_valid (resp_valid),
    .resp_data  (resp_data)
  );

  logic        rx_en;
  logic        ffe_adapt;
  logic        dfe_adapt;
  logic        rls_en;
  logic        save_en;
  logic        restore_en;
  logic        dd_adapt;
  logic        dp_rst;
  logic        cvt_rst;
  logic [2:0]  mu_ffe;
  logic [2:0]  mu_dfe;
  logic [11:0] amp;
  logic [2:0]  rls_lambda;
  logic [23:0] rls_pinit;
  logic [6:0]  pre_thresh;
  logic [7:0]  train_words;
  logic [7:0]  payload_blocks;
  logic        burst_done = 1'b0;
  logic        preamble_found = 1'b0;
  logic        slip = 1'b0;
  logic        irq;
  logic        pvalid_we_lo;
  logic        pvalid_we_hi;
  logic [15:0] pvalid_wdata;
  logic [31:0] pvalid = '0;
  logic [FFE_TAPS*16-1:0] ffe_coeffs [3];
  logic [2:0]  ffe_reg_we;
  logic [3:0]  ffe_reg_tap;
  logic [15:0] ffe_reg_wdata;
  logic [47:0] weights = {3{WEIGHT_DEFAULT}};
  logic        comb_reg_we;
  logic [1:0]  comb_reg_index;
  logic [15:0] comb_reg_wdata;
  logic [79:0] dfe_taps = '0;
  logic        dfe_reg_we;
  logic [2:0]  dfe_reg_index;
  logic [9:0]  dfe_reg_wdata;
  logic        snap_enable;
  logic [1:0]  snap_trigger;
  logic [7:0]  snap_post;
  logic        snap_freeze;
  logic        snap_rearm;
  logic        bist_start;
  logic [2:0]  bist_inject_sel;
  logic        bist_inject_en;
  logic        bist_busy = 1'b0;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [2:0]  snap_mem_req;
  logic        profile_mem_req;
  logic [1:0]  profile_mem_bank;
  logic        train_mem_req;
  logic        train_mem_ack;
  logic [63:0] train_mem_rdata;

  fusilier_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .rx_en             (rx_en),
    .ffe_adapt         (ffe_adapt),
    .dfe_adapt         (dfe_adapt),
    .rls_en            (rls_en),
    .save_en           (save_en),
    .restore_en        (restore_en),
    .dd_adapt          (dd_adapt),
    .dp_rst            (dp_rst),
    .cvt_rst           (cvt_rst),
    .mu_ffe            (mu_ffe),
    .mu_dfe            (mu_dfe),
    .amp               (amp),
    .rls_lambda        (rls_lambda),
    .rls_pinit         (rls_pinit),
    .pre_thresh        (pre_thresh),
    .train_words       (train_words),
    .payload_blocks    (payload_blocks),
    .lock              (3'b101),
    .released          (1'b1),
    .burst_state       (3'd3),
    .burst_done        (burst_done),
    .preamble_found    (preamble_found),
    .eb_overflow       (1'b0),
    .eb_underflow      (1'b0),
    .slip              (slip),
    .recentre          (1'b0),
    .irq               (irq),
    .node_id           (5'd17),
    .node_valid        (1'b1),
    .pvalid            (pvalid),
    .pvalid_we_lo      (pvalid_we_lo),
    .pvalid_we_hi      (pvalid_we_hi),
    .pvalid_wdata      (pvalid_wdata),
    .ffe_coeffs0       (ffe_coeffs[0]),
    .ffe_coeffs1       (ffe_coeffs[1]),
    .ffe_coeffs2       (ffe_coeffs[2]),
    .ffe_reg_we        (ffe_reg_we),
    .ffe_reg_tap       (ffe_reg_tap),
    .ffe_reg_wdata     (ffe_reg_wdata),
    .weights           (weights),
    .comb_reg_we       (comb_reg_we),
    .comb_reg_index    (comb_reg_index),
    .comb_reg_wdata    (comb_reg_wdata),
    .dfe_taps          (dfe_taps),
    .dfe_reg_we        (dfe_reg_we),
    .dfe_reg_index     (dfe_reg_index),
    .dfe_reg_wdata     (dfe_reg_wdata),
    .snap_enable       (snap_enable),
    .snap_trigger      (snap_trigger),
    .snap_post         (snap_post),
    .snap_freeze       (snap_freeze),
    .snap_rearm        (snap_rearm),
    .snap_frozen       (1'b0),
    .snap_frozen_pulse (1'b0),
    .snap_freeze_addr  (8'h00),
    .bist_start        (bist_start),
    .bist_inject_sel   (bist_inject_sel),
    .bist_inject_en    (bist_inject_en),
    .bist_busy         (bist_busy),
    .bist_done         (1'b0),
    .bist_done_pulse   (1'b0),
    .bist_fail         (8'h00),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .snap_mem_req      (snap_mem_req),
    .snap_mem_ack      (3'b000),
    .snap_mem_rdata    (192'd0),
    .profile_mem_req   (profile_mem_req),
    .profile_mem_bank  (profile_mem_bank),
    .profile_mem_ack   (1'b0),
    .profile_mem_rdata (64'd0),
    .train_mem_req     (train_mem_req),
    .train_mem_ack     (train_mem_ack),
    .train_mem_rdata   (train_mem_rdata)
  );

  // TAP MODELS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        ffe_coeffs[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (ffe_reg_we[i]) begin
          ffe_coeffs[i][16*ffe_reg_tap +: 16] <= ffe_reg_wdata;
        end
      end
      if (comb_reg_we) begin
        weights[16*comb_reg_index +: 16] <= comb_reg_wdata;
      end
      if (dfe_reg_we) begin
        dfe_taps[10*dfe_reg_index +: 10] <= dfe_reg_wdata;
      end
    end
  end

  // TRAINING STORE MODEL
  // Answers three cycles after the request is first seen.
  logic [31:0] store [256];
  int          wait_count = 0;

  always_ff @(posedge clk) begin
    train_mem_ack <= 1'b0;
    if (train_mem_req && !train_mem_ack) begin
      wait_count <= wait_count + 1;
      if (wait_count == 2) begin
        wait_count    <= 0;
        train_mem_ack <= 1'b1;
        if (mem_we) begin
          store[mem_addr] <= mem_wdata[31:0];
        end else begin
          train_mem_rdata <= {32'd0, store[mem_addr]};
        end
      end
    end
  end

  // SPI MASTER
  task automatic frame(input logic [31:0] request, output logic [31:0] response,
                       input int edges = 32, input bit early_release = 1'b0);
    response = '0;
    spi_cs_n = 1'b0;
    spi_mosi = request[31];
    #25ns;
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      response[31 - bit_index] = spi_miso;
      spi_sclk = 1'b1;
      if (early_release && bit_index == edges - 1) begin
        #5ns;
        spi_cs_n = 1'b1;
        #20ns;
        spi_sclk = 1'b0;
      end else begin
        #25ns;
        spi_sclk = 1'b0;
        if (bit_index < 31) begin
          spi_mosi = request[30 - bit_index];
        end
        #25ns;
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200ns;
  endtask

  int errors = 0;

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $error("%s: got %h, expected %h", what, seen, wanted);
    end
  endtask

  // Each access is followed by a read of ID so that its response is returned.
  task automatic access(input bit write, input logic [6:0] addr, input logic [23:0] data,
                        output logic [23:0] result);
    logic [31:0] response;
    frame({write, addr, data}, response);
    frame({1'b0, ADDR_ID, 24'd0}, response);
    expect_word($sformatf("response flag and address of %h", addr), {response[31:24], 24'd0}, {1'b1, addr, 24'd0});
    result = response[23:0];
  endtask

  task automatic check_read(input logic [6:0] addr, input logic [23:0] wanted);
    logic [23:0] result;
    access(1'b0, addr, 24'd0, result);
    expect_word($sformatf("read of %h", addr), {8'd0, result}, {8'd0, wanted});
  endtask

  task automatic check_write(input logic [6:0] addr, input logic [23:0] data, input logic [23:0] wanted);
    logic [23:0] result;
    access(1'b1, addr, data, result);
    expect_word($sformatf("write of %h", addr), {8'd0, result}, {8'd0, wanted});
  endtask

  task automatic pulse(ref logic event_signal);
    @(negedge clk);
    event_signal = 1'b1;
    @(negedge clk);
    event_signal = 1'b0;
  endtask

  // TESTS
  initial begin
    logic [31:0] response;
    logic [23:0] result;

    #10ns;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #100ns;

    // first frame after reset
    frame({1'b0, ADDR_ID, 24'd0}, response);
    expect_word("first response", response, 32'd0);
    frame({1'b0, ADDR_CTRL, 24'd0}, response);
    expect_word("ID", response, {1'b1, ADDR_ID, CHIP_ID});

    // reset values
    check_read(ADDR_MU, MU_RESET);
    check_read(ADDR_AMP, AMP_RESET);
    check_read(ADDR_RLS, RLS_RESET);
    check_read(ADDR_PRE, PRE_RESET);
    check_read(ADDR_TRAIN, TRAIN_RESET);
    check_read(ADDR_PAYLOAD, PAYLOAD_RESET);
    check_read(ADDR_STATUS, 24'h00003D);
    check_read(ADDR_NODE, 24'h000031);

    // write and read back
    check_write(ADDR_CTRL, 24'hFFFFFF, 24'h00037F);
    expect_word("CTRL outputs", {23'd0, rx_en, ffe_adapt, dfe_adapt, rls_en, save_en, restore_en, dd_adapt, dp_rst, cvt_rst},
                32'h1FF);
    check_write(ADDR_CTRL, 24'h000021, 24'h000021);
    check_write(ADDR_MU, 24'hFFFF57, 24'h000057);
    expect_word("MU outputs", {26'd0, mu_dfe, mu_ffe}, 32'h2F);
    check_write(ADDR_PRE, 24'h0000C0, 24'h000040);
    check_read(7'h7F, 24'h000000);

    // frame cut short after 20 edges
    frame({1'b1, ADDR_AMP, 24'h000777}, response, 20);
    frame({1'b0, ADDR_AMP, 24'd0}, response);
    expect_word("response after a short frame", response, 32'd0);
    frame({1'b0, ADDR_ID, 24'd0}, response);
    expect_word("AMP after a short frame", response, {1'b1, ADDR_AMP, AMP_RESET});

    // frame with no edge at all
    frame({1'b0, ADDR_ID, 24'd0}, response);
    frame({1'b1, ADDR_AMP, 24'h000777}, response, 0);
    frame({1'b0, ADDR_ID, 24'd0}, response);
    expect_word("response after a frame with no edge", response, 32'd0);

    // spi_cs_n raised right after the 32nd edge
    frame({1'b1, ADDR_AMP, 24'h000123}, response, 32, 1'b1);
    check_read(ADDR_AMP, 24'h000123);

    // interrupts
    pulse(preamble_found);
    check_read(ADDR_IRQ_STATUS, 24'h000002);
    expect_word("irq while disabled", {31'd0, irq}, 32'd0);
    check_write(ADDR_IRQ_EN, 24'h000002, 24'h000002);
    expect_word("irq while enabled", {31'd0, irq}, 32'd1);
    check_write(ADDR_IRQ_STATUS, 24'h000002, 24'h000000);
    expect_word("irq after clear", {31'd0, irq}, 32'd0);

    // counters
    repeat (300) pulse(slip);
    check_read(ADDR_EB, 24'h0000FF);
    repeat (3) pulse(burst_done);
    check_read(ADDR_NODE, 24'h000331);

    // indirect access to the training store
    check_write(ADDR_MEM_ADDR, 24'h000705, 24'h000705);
    check_write(ADDR_MEM_DATA0, 24'hABCDEF, 24'hABCDEF);
    check_write(ADDR_MEM_CMD, 24'h000002, 24'h000000);
    check_read(ADDR_STATUS, 24'h00003D);
    check_write(ADDR_MEM_DATA0, 24'h000000, 24'h000000);
    check_write(ADDR_MEM_CMD, 24'h000001, 24'h000000);
    check_read(ADDR_MEM_DATA0, 24'hABCDEF);
    check_read(ADDR_IRQ_STATUS, 24'h000001);

    // access refused while BIST runs
    bist_busy = 1'b1;
    check_write(ADDR_MEM_DATA0, 24'h000000, 24'h000000);
    check_write(ADDR_MEM_CMD, 24'h000001, 24'h000000);
    check_read(ADDR_STATUS, 24'h0000BD);
    check_read(ADDR_MEM_DATA0, 24'h000000);
    check_read(ADDR_IRQ_STATUS, 24'h000041);
    bist_busy = 1'b0;

    // taps and weights
    check_write(7'h33, 24'h001234, 24'h001234);
    check_write(7'h28, 24'h005555, 24'h000000);
    check_write(7'h19, 24'hFFFFFF, 24'h0003FF);
    check_read(ADDR_W0 + 7'd2, 24'h000AAB);

    // datapath reset: taps read 0 and are not written
    check_write(ADDR_CTRL, 24'h000100, 24'h000100);
    check_write(ADDR_W0, 24'h000111, 24'h000000);
    check_read(7'h33, 24'h000000);
    check_write(ADDR_CTRL, 24'h000000, 24'h000000);
    check_read(ADDR_W0, 24'h000AAB);
    check_read(7'h33, 24'h001234);

    if (errors == 0) begin
      $display("spi_regs_tb: PASS");
    end else begin
      $error("spi_regs_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
