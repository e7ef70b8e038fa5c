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
  // The taps and weights hold what the register file writes until the tap
  // reads below set them moving: then every tap and weight takes a new value
  // in every cycle, as while adapting, from a pattern that differs per tap and
  // per group. With the weights held, the RLS write is modelled as one change
  // of all three weights at the end of cycle weight_edge, its c(m)+20.
  int unsigned cycle = 0;           // number of the current core cycle
  bit          taps_moving = 1'b0;
  bit          weights_moving = 1'b0;
  longint      weight_edge = -1;
  logic [47:0] weight_next = '0;

  localparam int TAP_COUNT = 3 * FFE_TAPS + 8;  // pattern index of weight w: TAP_COUNT + w

  // Low byte: a counter with an odd step of its own, so that it differs from
  // one cycle to the next; high byte: a hash of the cycle and the tap.
  function automatic logic [15:0] tap_pattern(input int unsigned c, input int unsigned index);
    logic [31:0] x;
    x = (c * 32'h9E3779B1) ^ ((index + 1) * 32'h85EBCA77);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    return {x[7:0], 8'(c * (2 * index + 1) + 16 * index)};
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        ffe_coeffs[i] <= '0;
      end
    end else begin
      if (taps_moving) begin
        for (int i = 0; i < 3; i++) begin
          for (int k = 0; k < FFE_TAPS; k++) begin
            ffe_coeffs[i][16*k +: 16] <= tap_pattern(cycle + 1, i * FFE_TAPS + k);
          end
        end
        for (int j = 0; j < 8; j++) begin
          dfe_taps[10*j +: 10] <= 10'(tap_pattern(cycle + 1, 3 * FFE_TAPS + j));
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (ffe_reg_we[i]) begin
            ffe_coeffs[i][16*ffe_reg_tap +: 16] <= ffe_reg_wdata;
          end
        end
        if (dfe_reg_we) begin
          dfe_taps[10*dfe_reg_index +: 10] <= dfe_reg_wdata;
        end
      end
      if (weights_moving) begin
        for (int w = 0; w < 3; w++) begin
          weights[16*w +: 16] <= tap_pattern(cycle + 1, TAP_COUNT + w);
        end
      end else if (longint'(cycle) == weight_edge) begin
        weights <= weight_next;
      end else if (comb_reg_we) begin
        weights[16*comb_reg_index +: 16] <= comb_reg_wdata;
      end
    end
  end

  // READ MONITOR
  // At the middle of each cycle the monitor keeps the taps, the weights and
  // DP_RST in a history, logs each request with its cycle r, and takes each
  // response from resp_valid in request order, whatever its latency. A tap or
  // weight access must return the value present in cycle r+1 (a write: the
  // value after the write). Accesses near a datapath reset are not judged.
  localparam int HISTORY = 1024;

  typedef struct {
    int unsigned cycle;
    logic [6:0]  addr;
    logic        write;
  } request_t;

  request_t               request_log [$];  // every request, in order
  int                     responses = 0;    // responses taken so far
  logic [FFE_TAPS*16-1:0] ffe_history [3][HISTORY];
  logic [79:0]            dfe_history [HISTORY];
  logic [47:0]            weight_history [HISTORY];
  bit                     dp_rst_history [HISTORY];
  longint                 recorded = -1;    // last cycle in the history
  int                     tap_reads_judged = 0;
  int                     weight_reads_judged = 0;
  int                     errors = 0;

  // weight reads that place the RLS write: the next request to weight_arm_addr
  // moves the weights at the end of r+1 (r+1 the last cycle of the old
  // value) or, with weight_arm_after, at the end of r (r+1 the first cycle of
  // the new value)
  bit         weight_armed = 1'b0;
  bit         weight_arm_after = 1'b0;
  logic [6:0] weight_arm_addr = '0;

  function automatic bit is_weight(input logic [6:0] addr);
    return (addr >= ADDR_W0) && (addr <= ADDR_W2);
  endfunction

  function automatic bit is_tap(input logic [6:0] addr);
    return ((addr >= ADDR_B1) && (addr <= ADDR_B8)) || ((addr >= ADDR_FFE_BASE) && (addr <= ADDR_FFE_LAST));
  endfunction

  function automatic string register_name(input logic [6:0] addr);
    if (is_weight(addr)) return $sformatf("W%0d", addr - ADDR_W0);
    if ((addr >= ADDR_B1) && (addr <= ADDR_B8)) return $sformatf("B%0d", addr - ADDR_B1 + 1);
    return $sformatf("FFE_%0d_%0d", (addr - ADDR_FFE_BASE) >> 4, addr[3:0]);
  endfunction

  function automatic bit in_history(input longint c);
    return (c >= 0) && (c <= recorded) && (c > recorded - HISTORY);
  endfunction

  // the register's value in cycle c, from the history
  function automatic logic [23:0] tap_register(input logic [6:0] addr, input longint c);
    int h;
    h = int'(c % HISTORY);
    if (is_weight(addr)) begin
      return {8'd0, weight_history[h][16*(addr - ADDR_W0) +: 16]};
    end else if ((addr >= ADDR_B1) && (addr <= ADDR_B8)) begin
      return {14'd0, dfe_history[h][10*(addr - ADDR_B1) +: 10]};
    end else if (addr[3:0] < 4'(FFE_TAPS)) begin
      return {8'd0, ffe_history[(addr - ADDR_FFE_BASE) >> 4][h][16*addr[3:0] +: 16]};
    end
    return '0;
  endfunction

  function automatic string history_text(input logic [6:0] addr, input longint c);
    return in_history(c) ? $sformatf("%h", tap_register(addr, c)) : "-";
  endfunction

  // Judges one returned word against cycle r+1 of its request; where says
  // which side returned it (resp_data or the SPI response word).
  task automatic judge_read(input string where, input request_t request, input logic [23:0] seen);
    longint r;
    string  check;
    r = request.cycle;
    check = is_weight(request.addr) ? "weight_read_cycle" : "tap_read_cycle";
    if (!in_history(r - 1) || !in_history(r + 1)) begin
      errors++;
      $error("%s %s (%s): cycles %0d to %0d are not in the history", check, register_name(request.addr), where,
             r - 1, r + 1);
      return;
    end
    for (longint c = r - 1; c <= r + 1; c++) begin
      if (dp_rst_history[int'(c % HISTORY)]) return;
    end
    if (is_weight(request.addr)) weight_reads_judged++; else tap_reads_judged++;
    if (seen !== tap_register(request.addr, r + 1)) begin
      errors++;
      $error("%s %s (%s): %s in cycle r = %0d returned %h, value in r+1 %s (r: %s, r+2: %s)", check,
             register_name(request.addr), where, request.write ? "write" : "read", r, seen,
             history_text(request.addr, r + 1), history_text(request.addr, r), history_text(request.addr, r + 2));
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      int h;
      h = int'(cycle % HISTORY);
      for (int i = 0; i < 3; i++) begin
        ffe_history[i][h] = ffe_coeffs[i];
      end
      dfe_history[h] = dfe_taps;
      weight_history[h] = weights;
      dp_rst_history[h] = dp_rst;
      recorded = cycle;
      if (resp_valid) begin
        if (responses >= request_log.size()) begin
          errors++;
          $error("response in cycle %0d without a request", cycle);
        end else begin
          if (is_weight(request_log[responses].addr) || is_tap(request_log[responses].addr)) begin
            judge_read("resp_data", request_log[responses], resp_data);
          end
          responses++;
        end
      end
      if (req_valid) begin
        request_log.push_back('{cycle: cycle, addr: req_addr, write: req_write});
        if (weight_armed && !req_write && (req_addr == weight_arm_addr)) begin
          weight_edge = weight_arm_after ? longint'(cycle) : longint'(cycle) + 1;
          weight_armed = 1'b0;
        end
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

  // A read over SPI, judged on the response word of the next frame against
  // cycle r+1 of its request, as logged by the monitor.
  task automatic check_tap_read(input logic [6:0] addr, output request_t request, output logic [23:0] result);
    logic [31:0] response;
    int          logged;
    logged = request_log.size();
    frame({1'b0, addr, 24'd0}, response);
    if (request_log.size() != logged + 1) begin
      errors++;
      $error("%s %s: %0d requests logged for one frame", is_weight(addr) ? "weight_read_cycle" : "tap_read_cycle",
             register_name(addr), request_log.size() - logged);
      request = '{cycle: 0, addr: addr, write: 1'b0};
      result = 'x;
      return;
    end
    request = request_log[logged];
    frame({1'b0, ADDR_ID, 24'd0}, response);
    expect_word($sformatf("response flag and address of %h", addr), {response[31:24], 24'd0}, {1'b1, addr, 24'd0});
    result = response[23:0];
    judge_read("SPI", request, result);
  endtask

  // A weight read whose r+1 is the last cycle before the RLS write (after = 0)
  // or the first cycle after it (after = 1). The monitor places the write,
  // the end of c(m)+20, from the request's cycle r.
  task automatic check_weight_edge(input int index, input bit after, input logic [47:0] next_weights);
    logic [6:0]  addr;
    logic [47:0] old_weights;
    logic [15:0] wanted;
    request_t    request;
    logic [23:0] result;
    addr = ADDR_W0 + 7'(index);
    @(negedge clk);
    old_weights = weights;
    weight_next = next_weights;
    weight_arm_addr = addr;
    weight_arm_after = after;
    weight_armed = 1'b1;
    check_tap_read(addr, request, result);
    if (weight_armed || (weight_edge != longint'(request.cycle) + (after ? 0 : 1))) begin
      errors++;
      $error("weight_read_cycle W%0d: the RLS write was not placed (request in cycle %0d, write at the end of %0d)",
             index, request.cycle, weight_edge);
      weight_armed = 1'b0;
      return;
    end
    if (weights !== next_weights) begin
      errors++;
      $error("weight_read_cycle W%0d: the weights did not change at the end of cycle %0d", index, weight_edge);
    end
    wanted = after ? next_weights[16*index +: 16] : old_weights[16*index +: 16];
    if (result !== {8'd0, wanted}) begin
      errors++;
      $error("weight_read_cycle W%0d %s the RLS write: read in cycle r = %0d, write at the end of c(m)+20 = %0d, got %h, expected the %s value %h (old %h, new %h)",
             index, after ? "after" : "before", request.cycle, weight_edge, result, after ? "new" : "old", wanted,
             old_weights[16*index +: 16], next_weights[16*index +: 16]);
    end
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
    request_t    request;

    #10ns;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #100ns;

    // first frame after reset
    frame({1'b0, ADDR_ID, 24'd0}, response);
    expect_word("first response", response, 32'd0);
    frame({1'b0, ADDR_CTRL, 24'd0}, response);
    expect_word("ID", response, {1'b1, ADDR_ID, chip_id(5)});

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
    // Bit 10 is IRQ_LOW.
    check_write(ADDR_CTRL, 24'hFFFFFF, 24'h00077F);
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

    // TAP AND WEIGHT READS WHILE THEY MOVE
    // Every FFE tap in use, one index past them, every DFE tap and every
    // weight, each changing in every cycle: each read returns cycle r+1.
    @(negedge clk);
    taps_moving = 1'b1;
    weights_moving = 1'b1;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < FFE_TAPS; k++) begin
        check_tap_read(ADDR_FFE_BASE + 7'(16 * i + k), request, result);
      end
    end
    if (FFE_TAPS < 16) begin
      check_tap_read(ADDR_FFE_BASE + 7'(16 + FFE_TAPS), request, result);
      expect_word("tap_read_cycle FFE index past FFE_TAPS", {8'd0, result}, 32'd0);
    end
    for (int j = 0; j < 8; j++) begin
      check_tap_read(ADDR_B1 + 7'(j), request, result);
    end
    for (int w = 0; w < 3; w++) begin
      check_tap_read(ADDR_W0 + 7'(w), request, result);
    end

    // WEIGHT READS AT THE RLS WRITE
    // The weights hold and change once, at the end of c(m)+20; a read with
    // r+1 = c(m)+20 returns the old value, one with r+1 = c(m)+21 the new one.
    @(negedge clk);
    weights_moving = 1'b0;
    for (int w = 0; w < 3; w++) begin
      for (int after = 0; after < 2; after++) begin
        check_weight_edge(w, after[0], weights ^ {16'(16'h1111 * (2 * w + after + 1)), 16'(16'h0F0F + 16'h0101 * w),
                                                 16'(16'h2345 + 16'h0111 * after)});
      end
    end

    expect_word("responses taken", responses, request_log.size());
    if (tap_reads_judged < 2 * (3 * FFE_TAPS + 8)) begin
      errors++;
      $error("tap_read_cycle: only %0d tap reads judged", tap_reads_judged);
    end
    if (weight_reads_judged < 2 * (3 + 6)) begin
      errors++;
      $error("weight_read_cycle: only %0d weight reads judged", weight_reads_judged);
    end
    $display("spi_regs_tb: %0d tap and %0d weight accesses judged against cycle r+1", tap_reads_judged,
             weight_reads_judged);

    if (errors == 0) begin
      $display("spi_regs_tb: PASS");
    end else begin
      $error("spi_regs_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
