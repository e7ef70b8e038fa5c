// Capture registers, elastic buffer and gearbox of one aperture.
module fusilier_capture (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        scan_en,
  input  logic [15:0] adc_word,
  input  logic [2:0]  write_addr,
  input  logic        core_clk,
  input  logic        cvt_rst_n,
  input  logic        read_en,
  input  logic [2:0]  read_addr,
  input  logic [1:0]  read_phase,     // word of the group, 3 = no read
  output logic [11:0] pair,
  output logic        group_match     // last group equalled the alignment pattern
);

  localparam logic [15:0] PATTERN_WORD0 = 16'hA5C3;
  localparam logic [15:0] PATTERN_WORD1 = 16'h0FF0;
  localparam logic [15:0] PATTERN_WORD2 = 16'h5A3C;

  // CAPTURE REGISTER
  logic [15:0] capture_reg;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_reg <= '0;
    end else begin
      capture_reg <= adc_word;
    end
  end

  // ELASTIC BUFFER, WRITE SIDE
  // One gate per word on the converter clock, opened by the write pointer.
  // The words form a packed array, because an unpacked one written on eight
  // clocks reads as a memory with eight write ports, which the mutant
  // prover cannot model.
  logic [7:0][15:0] buffer;
  logic [7:0]       word_clk;

  for (genvar word = 0; word < 8; word++) begin : g_word
    fusilier_clock_gate u_word_gate (
      .clk         (adc_clk),
      .enable      (write_addr == 3'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );

    always_ff @(posedge word_clk[word]) begin
      buffer[word] <= capture_reg;
    end
  end

  // READ SIDE
  // A word is read only after the synchronized write pointer has passed it,
  // so the buffer output is stable when it is sampled here.
  logic [15:0] word_reg;
  logic [7:0]  prev_high;      // upper byte of the word read before
  logic [1:0]  word_phase;
  logic        word_active;

  always_ff @(posedge core_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      word_phase  <= 2'd3;
      word_active <= 1'b0;
    end else begin
      word_phase  <= read_phase;
      word_active <= read_en;
    end
  end

  // The gate also runs in reset, so that the reset values are written on a
  // clock edge even when the reset never falls (two-state start).
  logic read_clk;

  fusilier_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_en || !cvt_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      word_reg  <= '0;
      prev_high <= '0;
    end else begin
      word_reg  <= buffer[read_addr];
      prev_high <= word_reg[15:8];
    end
  end

  // GEARBOX
  logic [11:0] pair_next;

  always_comb begin
    case (word_phase)
      2'd0:    pair_next = word_reg[11:0];
      2'd1:    pair_next = {word_reg[7:0], prev_high[7:4]};
      2'd2:    pair_next = {word_reg[3:0], prev_high};
      default: pair_next = word_reg[15:4];
    endcase
  end

  logic [11:0] pair_reg;

  always_ff @(posedge core_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      pair_reg <= '0;
    end else begin
      pair_reg <= pair_next;
    end
  end

  assign pair = pair_reg;

  // ALIGNMENT PATTERN CHECK
  logic match_run;
  logic group_match_reg;

  always_ff @(posedge core_clk or negedge cvt_rst_n) begin
    if (!cvt_rst_n) begin
      match_run       <= 1'b0;
      group_match_reg <= 1'b0;
    end else if (word_active) begin
      case (word_phase)
        2'd0:    match_run       <= word_reg == PATTERN_WORD0;
        2'd1:    match_run       <= match_run && (word_reg == PATTERN_WORD1);
        default: group_match_reg <= match_run && (word_reg == PATTERN_WORD2);
      endcase
    end
  end

  assign group_match = group_match_reg;

endmodule
