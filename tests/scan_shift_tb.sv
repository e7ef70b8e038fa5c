// Shifts random bits through the four scan chains of the placed netlist and checks each chain's length.
`timescale 1ns / 1ps

`ifndef FUSILIER_CHIP
`define FUSILIER_CHIP fusilier_chip
`endif

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 8192;

  logic [47:0] adc_data = '0;
  logic        adc_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  wire         spi_miso;
  wire  [1:0]  dec_data;
  wire         dec_valid;
  wire         dec_clk;
  wire         irq;

  `FUSILIER_CHIP dut (.*);

  // SHIFT
  // Data change 5 ns after the falling edge and the outputs are read just
  // before it, so a chain of L flops returns each bit L - 1 cycles later. A
  // falling-edge flop at the head of a chain takes its bit in the same cycle
  // as the rising-edge flop behind it, so the rule holds for that chain too.
  int            lengths [CHAINS];
  int            cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "BENCH FAIL: no +length%0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + 400;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "BENCH FAIL: chains of %0d flops exceed the bench", longest);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5 adc_data[CHAINS-1:0] = $urandom;
      sent[cycle] = adc_data[CHAINS-1:0];
      #15 core_clk = 1'b1;
      #19 seen[cycle] = {irq, dec_valid, dec_data};
      #1 core_clk = 1'b0;
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int wrong;
      delay = lengths[chain] - 1;
      wrong = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("pass  chain %0d: %0d flops, %0d bits back in order", chain, lengths[chain], cycles - delay);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong", chain, lengths[chain], wrong, cycles - delay);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $error("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
