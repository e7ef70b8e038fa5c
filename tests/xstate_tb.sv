`timescale 1ns / 1ps

module xstate_tb;

  localparam realtime CORE_HALF = 3.75ns;
  localparam realtime ADC_HALF = 5ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 600;
  localparam logic [47:0] BUS_WORD = 48'h5A3C_0FF0_A5C3;

  logic [47:0] adc_data = BUS_WORD;
  logic        adc_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         spi_miso;
  wire  [1:0]  dec_data;
  wire         dec_valid;
  wire         dec_clk;
  wire         irq;

  fusilier_chip dut (.*);

  // CLOCKS
  initial begin
    #1.3ns;
    forever #(ADC_HALF) adc_clk = ~adc_clk;
  end

  initial forever #(CORE_HALF) core_clk = ~core_clk;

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

  // SAMPLING
  // Outputs are read just before each core_clk edge, from a few cycles
  // after the reset synchronizers have released.
  int unknown_valid;
  int unknown_irq;
  int unknown_miso;
  int unknown_clock;
  int unknown_data;
  int dec_clk_rises;
  int samples;

  always @(posedge dec_clk)
    dec_clk_rises++;

  initial begin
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

    // CHECK
    $display("samples %0d, dec_clk rises %0d", samples, dec_clk_rises);
    $display("unknown samples: dec_valid %0d, irq %0d, spi_miso %0d, dec_clk %0d",
             unknown_valid, unknown_irq, unknown_miso, unknown_clock);
    if (unknown_data > 0)
      $display("note: dec_data unknown in %0d of %0d samples, not judged", unknown_data, samples);
    if (unknown_valid + unknown_irq + unknown_miso + unknown_clock > 0 || dec_clk_rises < RUN_CYCLES / 2 - 2) begin
      $display("BENCH FAIL");
      $error("control outputs unknown or dec_clk stopped");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
