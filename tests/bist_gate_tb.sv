`timescale 1ns / 1ps

`ifndef FUSILIER_CHIP
`define FUSILIER_CHIP fusilier_chip
`endif
`ifndef FUSILIER_NODE_ID_BITS
`define FUSILIER_NODE_ID_BITS 5
`endif

module bist_gate_tb;

  import fusilier_tb_pkg::*;

  localparam realtime CORE_HALF = 3.75ns;
  localparam realtime ADC_HALF = 5ns;
  localparam int MAX_POLLS = 40;
  localparam logic [23:0] EXPECTED_ID = (`FUSILIER_NODE_ID_BITS == 7) ? 24'h46D581 : CHIP_ID;  // part number of the 128-node variant

  logic [47:0] adc_data = '0;
  logic        adc_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         spi_miso;
  wire  [1:0]  dec_data;
  wire         dec_valid;
  wire         dec_clk;
  wire         irq;

  `FUSILIER_CHIP dut (.*);

  fusilier_spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // CLOCKS
  initial begin
    #1.3ns;
    forever #(ADC_HALF) adc_clk = ~adc_clk;
  end

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  // CHECKS
  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("CHECK FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Each response carries the previous frame's result, so an ID read follows.
  task automatic reg_write(input logic [6:0] address, input logic [23:0] data);
    logic [31:0] response;
    u_spi.frame({1'b1, address, data}, response);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [23:0] data);
    logic [31:0] response;
    u_spi.frame({1'b0, address, 24'h0}, response);
    u_spi.frame({1'b0, ADDR_ID, 24'h0}, response);
    check(response[31:24] === {1'b1, address},
          $sformatf("read of 0x%02h answered as %08h", address, response));
    data = response[23:0];
  endtask

  task automatic run_bist(input logic [23:0] control, input logic [7:0] expected, input string what);
    logic [23:0] status;
    logic [23:0] pending;
    int          polls;
    reg_write(ADDR_IRQ_STATUS, 24'h00007F);
    reg_write(ADDR_BIST_CTRL, control);
    status = '0;
    polls = 0;
    while (status[8] !== 1'b1 && polls < MAX_POLLS) begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end
    check(status[8] === 1'b1 && status[9] === 1'b0,
          $sformatf("%s: not done after %0d polls, BIST_STATUS %06h", what, polls, status));
    check(status[7:0] === expected,
          $sformatf("%s: FAIL reads %02h, expected %02h", what, status[7:0], expected));
    reg_read(ADDR_IRQ_STATUS, pending);
    check(pending[IRQ_BIST_DONE] === 1'b1, $sformatf("%s: IRQ_STATUS %06h without BIST_DONE", what, pending));
    $display("%s: BIST_STATUS %06h after %0d polls", what, status, polls);
  endtask

  // MAIN SEQUENCE
  // A clean run, one run with each SRAM's own fault injection, and a clean
  // run again.
  initial begin
    logic [23:0] data;
    errors = 0;
    checks = 0;
    #1ns;
    rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    #50ns;
    begin
      logic [31:0] response;
      u_spi.frame({1'b0, ADDR_ID, 24'h0}, response);
    end
    reg_read(ADDR_ID, data);
    check(data === EXPECTED_ID, $sformatf("ID reads %06h", data));

    run_bist(24'h000001, 8'h00, "BIST");
    for (int memory = 0; memory < MEMORY_COUNT; memory++)
      run_bist(24'(32'h11 | (memory << 1)), 8'(1 << memory), $sformatf("BIST with a fault in SRAM %0d", memory));
    run_bist(24'h000001, 8'h00, "BIST after the injections");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
