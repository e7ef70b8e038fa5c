`timescale 1ns / 1ps

`ifndef FUSILIER_CHIP
`define FUSILIER_CHIP fusilier_chip
`endif

module xstate_tb;

  import fusilier_tb_pkg::*;

  localparam realtime CORE_HALF = 3.75ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 600;

  // Two short bursts with the default profile. The first payload pair must
  // leave within FIRST_PAIR_LIMIT core cycles of the lead-in entering the
  // converter's queue: 40 idle and 122 burst symbols ahead of the payload,
  // then the converter, datapath and output pairing, with 50 cycles spare.
  localparam int CENTER_TAP = 2;          // unit FFE tap at 6 taps
  localparam int SYMBOL_LEVEL = 16;
  localparam int LEAD_SYMBOLS = 40;
  localparam int GAP_SYMBOLS = 80;
  localparam int TRAIN_WORDS = 1;
  localparam int PAYLOAD_BLOCKS = 1;
  localparam int BURSTS = 2;
  localparam int PAIRS_PER_BURST = 32 * PAYLOAD_BLOCKS;
  localparam int FIRST_PAIR_LIMIT = 240;
  localparam int TAIL_CYCLES = 200;
  localparam logic [31:0] PREAMBLE_WORD0 = 32'h3C5A96E1;
  localparam logic [31:0] PREAMBLE_WORD1 = 32'h0F1B72D4;
  localparam logic [31:0] TRAINING_WORD = 32'h9E3779B9;

  wire  [47:0] adc_data;
  wire         adc_clk;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         spi_miso;
  wire  [1:0]  dec_data;
  wire         dec_valid;
  wire         dec_clk;
  wire         irq;

  `FUSILIER_CHIP dut (.*);

  fusilier_adc_source u_adc (
    .core_clk (core_clk),
    .adc_clk  (adc_clk),
    .adc_data (adc_data)
  );

  fusilier_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // CLOCKS
  // The converter sends the alignment pattern from the start.
  initial u_adc.start_clock(10000, 1300);

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  int core_cycles;

  always @(posedge core_clk)
    core_cycles++;

  // RESET
  // With +no_reset the chip starts from X and is never reset, so every
  // control output must stay unknown and the run must fail.
  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("no_reset");
    #1ns;
    if (!skip_reset) begin
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    #400us;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [6:0] address, input logic [23:0] data);
    logic [31:0] response;
    u_spi.frame({1'b1, address, data}, response);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [23:0] data);
    logic [31:0] response;
    u_spi.frame({1'b0, address, 24'h0}, response);
    u_spi.frame({1'b0, ADDR_ID, 24'h0}, response);
    data = response[23:0];
  endtask

  task automatic training_write(input int address, input logic [31:0] data);
    reg_write(ADDR_MEM_ADDR, 24'((MEM_TRAINING << 8) | address));
    reg_write(ADDR_MEM_DATA0, data[23:0]);
    reg_write(ADDR_MEM_DATA1, 24'(data[31:24]));
    reg_write(ADDR_MEM_CMD, 24'h2);
  endtask

  // BURSTS
  // Sample m of the data part carries bit (m + CENTER_TAP - 1) / 2, so the
  // default FFE profile lines the decisions up with the bits sent.
  logic [31:0] lfsr = 32'h1D872B41;

  function automatic logic random_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  task automatic push_burst(input int node);
    localparam int FRAME_SYMBOLS = 74;
    localparam int TRAINING_START = 90;
    localparam int PAYLOAD_START = TRAINING_START + 32 * TRAIN_WORDS;
    localparam int DECISIONS = PAYLOAD_START + 64 * PAYLOAD_BLOCKS;
    localparam int SYMBOLS = DECISIONS + 2;
    logic        frame_bits [0:FRAME_SYMBOLS-1];
    logic        data_bits [0:SYMBOLS+1];
    logic        sample_bit;
    logic [35:0] symbol;

    for (int index = 0; index < 64; index++)
      frame_bits[index] = (index < 32) ? PREAMBLE_WORD0[index] : PREAMBLE_WORD1[index - 32];
    for (int index = 0; index < 10; index++)
      frame_bits[64 + index] = 1'(node >> (index / 2));

    for (int index = 0; index < SYMBOLS + 2; index++) begin
      if (index < TRAINING_START)
        data_bits[index] = random_bit();
      else if (index < PAYLOAD_START)
        data_bits[index] = TRAINING_WORD[(index - TRAINING_START) % 32];
      else if (index < DECISIONS)
        data_bits[index] = random_bit();
      else
        data_bits[index] = 1'b0;
    end

    for (int index = 0; index < SYMBOLS; index++) begin
      for (int half = 0; half < 2; half++) begin
        if (index < FRAME_SYMBOLS)
          sample_bit = frame_bits[index];
        else
          sample_bit = data_bits[(2 * index + half + CENTER_TAP - 1) / 2];
        for (int ap = 0; ap < 3; ap++)
          symbol[12 * ap + 6 * half +: 6] = sample_bit ? 6'(SYMBOL_LEVEL) : 6'(-SYMBOL_LEVEL);
      end
      u_adc.push_symbol(symbol);
    end
  endtask

  task automatic push_idle(input int count);
    for (int index = 0; index < count; index++)
      u_adc.push_symbol(u_adc.idle_symbol());
  endtask

  // SAMPLING AFTER RESET
  // Outputs are read just before each core_clk edge, from a few cycles
  // after the reset synchronizers have released. dec_data is 0 while
  // dec_valid is 0, so it is judged here too.
  int unknown_valid;
  int unknown_irq;
  int unknown_miso;
  int unknown_clock;
  int unknown_data;
  int dec_clk_rises;
  int samples;

  always @(posedge dec_clk)
    dec_clk_rises++;

  task automatic sample_outputs();
    #(1ns + RESET_LENGTH);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    dec_clk_rises = 0;
    repeat (2 * RUN_CYCLES) begin
      @(core_clk);
      #(CORE_HALF - 0.2ns);
      samples++;
      unknown_valid += $isunknown(dec_valid);
      unknown_irq += $isunknown(irq);
      unknown_miso += $isunknown(spi_miso);
      unknown_clock += $isunknown(dec_clk);
      unknown_data += $isunknown(dec_data);
    end
  endtask

  // DECISIONS
  // Judged at every dec_clk rise from the first payload pair to the end of
  // the run, the idle gap and the second burst included.
  bit judging;
  int first_pair_cycle = -1;
  int pairs;
  int late_unknown_valid;
  int late_unknown_data;
  int late_samples;

  always @(posedge dec_clk) begin
    if (judging) begin
      if (first_pair_cycle < 0 && dec_valid === 1'b1)
        first_pair_cycle = core_cycles;
      if (first_pair_cycle >= 0) begin
        late_samples++;
        late_unknown_valid += $isunknown(dec_valid);
        late_unknown_data += $isunknown(dec_data);
        if ($isunknown({dec_valid, dec_data}) && late_unknown_valid + late_unknown_data <= 4)
          $display("unknown decision output at core cycle %0d: dec_valid %b, dec_data %b",
                   core_cycles, dec_valid, dec_data);
        if (dec_valid === 1'b1)
          pairs++;
      end
    end
  end

  // MAIN SEQUENCE
  int burst_cycle;
  int first_pair_delay;
  bit window_failed;
  bit late_failed;
  bit released;

  initial begin
    logic [23:0] status;
    logic [31:0] response;

    sample_outputs();
    $display("samples %0d, dec_clk rises %0d", samples, dec_clk_rises);
    $display("unknown samples: dec_valid %0d, irq %0d, spi_miso %0d, dec_clk %0d, dec_data %0d",
             unknown_valid, unknown_irq, unknown_miso, unknown_clock, unknown_data);
    window_failed = unknown_valid + unknown_irq + unknown_miso + unknown_clock + unknown_data > 0
                    || dec_clk_rises < RUN_CYCLES / 2 - 2;

    // A chip that fails here cannot take SPI frames, so the bursts are skipped.
    if (!window_failed) begin
      u_spi.frame({1'b0, ADDR_ID, 24'h0}, response);
      training_write(0, PREAMBLE_WORD0);
      training_write(1, PREAMBLE_WORD1);
      for (int word = 0; word < TRAIN_WORDS; word++)
        training_write(2 + word, TRAINING_WORD);
      reg_write(ADDR_TRAIN, 24'(TRAIN_WORDS));
      reg_write(ADDR_PAYLOAD, 24'(PAYLOAD_BLOCKS));
      status = '0;
      for (int poll = 0; poll < 20 && !released; poll++) begin
        reg_read(ADDR_STATUS, status);
        released = status[3] === 1'b1 && status[2:0] === 3'b111;
      end
      $display("STATUS %06h after release", status);
      if (!$test$plusargs("no_burst"))
        reg_write(ADDR_CTRL, 24'((1 << CTRL_RX_EN) | (1 << CTRL_DFE_ADAPT)));
      u_adc.select_pattern(1'b0);
      @(posedge core_clk);

      judging = 1'b1;
      burst_cycle = core_cycles;
      push_idle(LEAD_SYMBOLS);
      for (int burst = 0; burst < BURSTS; burst++) begin
        push_burst(5 + burst);
        push_idle(GAP_SYMBOLS);
      end
      while (!u_adc.stream_empty())
        @(posedge core_clk);
      repeat (TAIL_CYCLES) @(posedge core_clk);
      judging = 1'b0;

      first_pair_delay = (first_pair_cycle < 0) ? -1 : first_pair_cycle - burst_cycle;
      $display("first payload pair %0d core cycles after the first burst, limit %0d",
               first_pair_delay, FIRST_PAIR_LIMIT);
      $display("payload pairs %0d of %0d, dec_clk rises judged %0d", pairs, BURSTS * PAIRS_PER_BURST, late_samples);
      $display("unknown after the first payload pair: dec_valid %0d, dec_data %0d",
               late_unknown_valid, late_unknown_data);
    end

    // CHECK
    late_failed = !released || first_pair_cycle < 0 || first_pair_delay > FIRST_PAIR_LIMIT
                  || pairs != BURSTS * PAIRS_PER_BURST || late_unknown_valid + late_unknown_data > 0;
    if (window_failed || late_failed) begin
      $display("BENCH FAIL");
      $error("decision or control outputs unknown, late or missing");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
