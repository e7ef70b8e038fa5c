module fusilier_adc_source (
  input  logic        core_clk,
  output logic        adc_clk,
  output logic [47:0] adc_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import fusilier_tb_pkg::*;

  localparam int DEPTH = 32768;

  // CLOCK SETTINGS
  int   high_ps   = 5000;
  int   low_ps    = 5000;
  int   start_ps  = 1300;
  int   delay_ps  = 2500;       // pad to data change, 1.0 to 4.5 ns
  bit   running   = 1'b0;
  int   hold_ps   = 0;          // one pause of the clock, low
  bit   stopped   = 1'b0;       // clock held low until cleared
  bit   on_core   = 1'b0;       // bus words on core_clk, as in test mode
  bit   idle_zero = 1'b0;       // idle pairs all zero instead of small noise
  int   short_cycles = 0;       // cycles cut to three quarters of the period

  // STREAM
  // One symbol is {ap2 late, ap2 early, ap1 late, ap1 early, ap0 late, ap0 early}.
  logic [35:0] symbols [0:DEPTH-1];
  int          stream_head;
  int          stream_tail;
  int          symbols_dropped;
  bit          send_pattern;
  bit          send_pattern_next;
  int          word_phase;
  logic [15:0] idle_lfsr;
  logic [47:0] group [3];
  logic [47:0] next_word;

  initial begin
    adc_clk             = 1'b0;
    adc_data            = '0;
    stream_head         = 0;
    stream_tail         = 0;
    symbols_dropped     = 0;
    send_pattern        = 1'b1;
    send_pattern_next   = 1'b1;
    word_phase          = 0;
    idle_lfsr           = 16'hACE1;
    next_word           = '0;
    for (int ap = 0; ap < 3; ap++)
      group[ap] = '0;
  end

  // CONTROL
  task automatic start_clock(input int period_ps, input int phase_ps);
    high_ps  = period_ps / 2;
    low_ps   = period_ps - high_ps;
    start_ps = phase_ps;
    running  = 1'b1;
  endtask

  task automatic hold_clock(input int pause_ps);
    hold_ps = pause_ps;
  endtask

  // Four cycles at three quarters of the period send one word more than the
  // core reads in the same time, and leave the clock in its old phase.
  task automatic advance_words(input int words);
    short_cycles += 4 * words;
  endtask

  // The clock stops low after the edge in progress.
  task automatic stop_clock();
    stopped = 1'b1;
  endtask

  task automatic restart_clock();
    stopped = 1'b0;
  endtask

  // In test mode the chip captures the bus on core_clk, so the words follow
  // it. Switch only while both clocks are low.
  task automatic follow_core(input bit enable);
    on_core = enable;
  endtask

  task automatic set_delay(input int data_delay_ps);
    delay_ps = data_delay_ps;
  endtask

  task automatic clear_stream();
    stream_head = stream_tail;
  endtask

  // The queue is circular, and a symbol pushed into a full queue is counted
  // and dropped.
  task automatic push_symbol(input logic [35:0] symbol);
    if (stream_tail - stream_head >= DEPTH)
      symbols_dropped++;
    else begin
      symbols[stream_tail % DEPTH] = symbol;
      stream_tail++;
    end
  endtask

  // The pattern/stream choice takes effect at the next group boundary.
  task automatic select_pattern(input bit pattern);
    send_pattern_next = pattern;
  endtask

  function automatic bit stream_empty();
    return stream_head >= stream_tail;
  endfunction

  // IDLE SYMBOLS
  // Samples of -2, -1, 1 and 2 keep the correlator input near balance between bursts.
  function automatic logic [5:0] idle_sample();
    logic [5:0] sample;
    case (idle_lfsr[1:0])
      2'd0:    sample = -6'sd2;
      2'd1:    sample = -6'sd1;
      2'd2:    sample = 6'sd1;
      default: sample = 6'sd2;
    endcase
    idle_lfsr = {idle_lfsr[14:0], idle_lfsr[15] ^ idle_lfsr[13] ^ idle_lfsr[12] ^ idle_lfsr[10]};
    idle_lfsr = {idle_lfsr[14:0], idle_lfsr[15] ^ idle_lfsr[13] ^ idle_lfsr[12] ^ idle_lfsr[10]};
    return sample;
  endfunction

  function automatic logic [35:0] idle_symbol();
    logic [35:0] symbol;
    for (int field = 0; field < 6; field++)
      symbol[6*field +: 6] = idle_zero ? 6'd0 : idle_sample();
    return symbol;
  endfunction

  function automatic logic [35:0] next_symbol();
    logic [35:0] symbol;
    if (stream_head < stream_tail) begin
      symbol = symbols[stream_head % DEPTH];
      stream_head++;
    end else
      symbol = idle_symbol();
    return symbol;
  endfunction

  // GROUP ASSEMBLY
  task automatic build_groups();
    logic [35:0] symbol;
    if (send_pattern) begin
      for (int ap = 0; ap < 3; ap++)
        group[ap] = {ALIGN_WORD2, ALIGN_WORD1, ALIGN_WORD0};
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        symbol = next_symbol();
        for (int ap = 0; ap < 3; ap++)
          group[ap][12*pair +: 12] = symbol[12*ap +: 12];
      end
    end
  endtask

  // CLOCK
  initial begin
    wait (running);
    #(start_ps * 1ps);
    forever begin
      int high_now;
      int low_now;
      high_now = high_ps;
      low_now  = low_ps;
      if (short_cycles > 0) begin
        high_now = 3 * high_ps / 4;
        low_now  = 3 * low_ps / 4;
        short_cycles--;
      end
      adc_clk = 1'b1;
      #(high_now * 1ps);
      adc_clk = 1'b0;
      #(low_now * 1ps);
      if (hold_ps > 0) begin
        #(hold_ps * 1ps);
        hold_ps = 0;
      end
      if (stopped)
        wait (!stopped);
    end
  end

  // BUS WORDS
  logic word_clk;

  assign word_clk = on_core ? core_clk : adc_clk;

  always @(posedge word_clk) begin
    if (word_phase == 0) begin
      send_pattern = send_pattern_next;
      build_groups();
    end
    for (int ap = 0; ap < 3; ap++)
      next_word[16*ap +: 16] = group[ap][16*word_phase +: 16];
    word_phase = (word_phase == 2) ? 0 : word_phase + 1;
    #(delay_ps * 1ps);
    adc_data = next_word;
  end

endmodule
