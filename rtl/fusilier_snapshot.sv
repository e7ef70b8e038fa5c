// Snapshot buffer control for the sample pairs of one aperture.
module fusilier_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] pair,
  input  logic        pair_valid,
  input  logic        enable,
  input  logic [1:0]  trigger_sel,
  input  logic [7:0]  post,
  input  logic        freeze,
  input  logic        rearm,
  input  logic        trig_preamble,
  input  logic        trig_burst_done,
  input  logic        trig_eb_error,
  input  logic        bist_busy,
  output logic        frozen,
  output logic [7:0]  freeze_addr,
  output logic        frozen_pulse,
  output logic        sram_req,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [47:0] sram_wdata,
  input  logic [47:0] sram_rdata,
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  localparam logic [1:0] TRIGGER_PREAMBLE   = 2'd1;
  localparam logic [1:0] TRIGGER_BURST_DONE = 2'd2;
  localparam logic [1:0] TRIGGER_EB_ERROR   = 2'd3;

  // PACKING
  logic        frozen_reg;
  logic        stopping;         // last word written, freeze next cycle
  logic        capturing;
  logic [1:0]  pack_count;
  logic [11:0] pack_data [3];
  logic        word_done;

  assign capturing = enable && !frozen_reg && !stopping && !bist_busy;
  assign word_done = capturing && pair_valid && (pack_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
    end else if (!capturing || rearm) begin
      pack_count <= '0;
    end else if (pair_valid) begin
      pack_count <= pack_count + 2'd1;
    end
  end

  // Each of the first three pairs of a word has a gate of its own. The gates
  // of this unit also run in reset, so that the reset values are written on
  // a clock edge even when the reset never falls (two-state start).
  logic       pack_step;
  logic [2:0] slice_clk;

  assign pack_step = capturing && !rearm && pair_valid;

  for (genvar slice = 0; slice < 3; slice++) begin : g_pack
    fusilier_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      ((pack_step && (pack_count == 2'(slice))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[slice])
    );

    always_ff @(posedge slice_clk[slice] or negedge rst_n) begin
      if (!rst_n) begin
        pack_data[slice] <= '0;
      end else begin
        pack_data[slice] <= pair;
      end
    end
  end

  // TRIGGER AND FREEZE
  logic       trigger_event;
  logic       triggered;
  logic [8:0] words_left;
  logic [8:0] words_left_now;
  logic [7:0] write_ptr;

  always_comb begin
    trigger_event = freeze;
    case (trigger_sel)
      TRIGGER_PREAMBLE:   trigger_event = trigger_event || trig_preamble;
      TRIGGER_BURST_DONE: trigger_event = trigger_event || trig_burst_done;
      TRIGGER_EB_ERROR:   trigger_event = trigger_event || trig_eb_error;
      default:            ;
    endcase
  end

  // The word in progress at the trigger is written before the POST words,
  // and the buffer reports frozen once the last of them is in the SRAM.
  assign words_left_now = (triggered) ? words_left : {1'b0, post} + 9'd1;

  logic trigger_taken;
  logic word_counted;

  assign trigger_taken = !rearm && !stopping && capturing && trigger_event && !triggered;
  assign word_counted  = !rearm && !stopping && word_done && (triggered || trigger_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered    <= 1'b0;
      frozen_reg   <= 1'b0;
      frozen_pulse <= 1'b0;
      stopping     <= 1'b0;
    end else begin
      frozen_pulse <= 1'b0;
      stopping     <= 1'b0;
      if (rearm) begin
        triggered  <= 1'b0;
        frozen_reg <= 1'b0;
      end else if (stopping) begin
        frozen_reg   <= 1'b1;
        frozen_pulse <= 1'b1;
      end else begin
        if (trigger_taken) begin
          triggered <= 1'b1;
        end
        if (word_counted && (words_left_now == 9'd1)) begin
          stopping <= 1'b1;
        end
      end
    end
  end

  // WORD COUNTERS
  logic words_left_clk;
  logic write_ptr_clk;

  fusilier_clock_gate u_words_left_gate (
    .clk         (clk),
    .enable      (trigger_taken || word_counted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (words_left_clk)
  );

  fusilier_clock_gate u_write_ptr_gate (
    .clk         (clk),
    .enable      (rearm || (!stopping && word_done) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_ptr_clk)
  );

  always_ff @(posedge words_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else begin
      words_left <= word_counted ? words_left_now - 9'd1 : words_left_now;
    end
  end

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= rearm ? 8'd0 : write_ptr + 8'd1;
    end
  end

  assign frozen      = frozen_reg;
  assign freeze_addr = write_ptr;

  // SPI ACCESS
  logic        access_pending;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [47:0] access_wdata;
  logic        access_issue;
  logic        ack_stage1;
  logic        ack_stage2;
  logic        ack_stage3;
  logic        busy_ack;

  assign access_issue = access_pending && !word_done && !bist_busy;

  logic access_new;
  logic access_accept;
  logic access_clk;

  assign access_new    = mem_req && !access_pending && !ack_stage1 && !ack_stage2 && !ack_stage3 && !busy_ack;
  assign access_accept = access_new && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      busy_ack       <= 1'b0;
    end else begin
      busy_ack <= 1'b0;
      if (access_new) begin
        if (bist_busy) begin
          busy_ack <= 1'b1;
        end else begin
          access_pending <= 1'b1;
        end
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
    end
  end

  fusilier_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_we    <= mem_we;
      access_addr  <= mem_addr;
      access_wdata <= mem_wdata[47:0];
    end
  end

  // SRAM PORT
  // The request leaves a register, so read data is in the wrapper's output
  // register three cycles after the access was chosen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req   <= 1'b0;
      sram_we    <= 1'b0;
      ack_stage1 <= 1'b0;
      ack_stage2 <= 1'b0;
      ack_stage3 <= 1'b0;
    end else begin
      sram_req   <= word_done || access_issue;
      ack_stage1 <= access_issue;
      ack_stage2 <= ack_stage1;
      ack_stage3 <= ack_stage2;
      if (word_done) begin
        sram_we <= 1'b1;
      end else if (access_issue) begin
        sram_we <= access_we;
      end else begin
        sram_we <= 1'b0;
      end
    end
  end

  // Address and data keep their value between requests.
  logic sram_clk;

  fusilier_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (word_done || access_issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr  <= '0;
      sram_wdata <= '0;
    end else if (word_done) begin
      sram_addr  <= write_ptr;
      sram_wdata <= {pair, pack_data[2], pack_data[1], pack_data[0]};
    end else begin
      sram_addr  <= access_addr;
      sram_wdata <= access_wdata;
    end
  end

  assign mem_ack   = ack_stage3 || busy_ack;
  assign mem_rdata = {16'h0000, sram_rdata};

endmodule
