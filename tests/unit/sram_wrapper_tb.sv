`timescale 1ns/1ps

module sram_wrapper_check #(
  parameter int AW   = 8,
  parameter int DW   = 48,
  parameter int KIND = 0
) (
  input  logic clk,
  input  logic run,
  input  logic bad_expectation,
  output logic finished,
  output int   errors
);

  localparam int DEPTH = 1 << AW;

  logic          req = 1'b0;
  logic          we = 1'b0;
  logic [AW-1:0] addr = '0;
  logic [DW-1:0] wdata = '0;
  logic [DW-1:0] rdata;
  logic          bist_mode = 1'b0;
  logic          bist_men = 1'b0;
  logic          bist_wen = 1'b0;
  logic          bist_ren = 1'b0;
  logic [AW-1:0] bist_addr = '0;
  logic [DW-1:0] bist_wdata = '0;
  logic          ready;

  // DUT
  if (KIND == 0) begin : g_256x48
    fusilier_sram_256x48 dut (.*);
  end else if (KIND == 1) begin : g_64x64
    fusilier_sram_64x64 dut (.*);
  end else if (KIND == 2) begin : g_256x32
    fusilier_sram_256x32 dut (.*);
  end else begin : g_256x64
    fusilier_sram_256x64 dut (.*);
  end

  // REFERENCE MODEL
  logic [DW-1:0] model [DEPTH];
  logic [DW-1:0] expect_stage1;
  logic [DW-1:0] expect_stage2;
  logic          check_stage1 = 1'b0;
  logic          check_stage2 = 1'b0;
  bit            model_known [DEPTH];
  int            reads_checked = 0;

  initial errors = 0;

  function automatic logic [DW-1:0] random_word();
    logic [DW-1:0] word;
    for (int part = 0; part < DW; part += 32) begin
      word[part +: 32] = $urandom;
    end
    return word;
  endfunction

  // Requests are driven on the falling edge and the model follows the
  // wrapper's rule: a request counts only in a cycle with ready.
  always @(posedge clk) begin
    logic          port_men;
    logic          port_we;
    logic [AW-1:0] port_addr;
    logic [DW-1:0] port_wdata;
    port_men   = bist_mode ? bist_men : req;
    port_we    = bist_mode ? bist_wen : we;
    port_addr  = bist_mode ? bist_addr : addr;
    port_wdata = bist_mode ? bist_wdata : wdata;
    check_stage2  <= check_stage1;
    expect_stage2 <= expect_stage1;
    check_stage1  <= 1'b0;
    if (check_stage2) begin
      logic [DW-1:0] expected;
      expected = expect_stage2;
      if (bad_expectation && reads_checked == 20) expected[0] = !expected[0];
      if (rdata !== expected) begin
        errors++;
        if (errors < 6) $display("ERROR %0t: sram kind %0d read %h, expected %h", $time, KIND, rdata, expected);
      end
      reads_checked++;
    end
    if (ready && port_men) begin
      if (port_we) begin
        model[port_addr] = port_wdata;
        model_known[port_addr] = 1'b1;
      end else if (model_known[port_addr]) begin
        check_stage1  <= 1'b1;
        expect_stage1 <= model[port_addr];
      end
    end
  end

  task automatic functional(input logic write, input int address, input logic [DW-1:0] data);
    @(negedge clk);
    req   = 1'b1;
    we    = write;
    addr  = AW'(address);
    wdata = data;
  endtask

  task automatic bist_access(input logic write, input int address, input logic [DW-1:0] data);
    @(negedge clk);
    bist_men   = 1'b1;
    bist_wen   = write;
    bist_ren   = !write;
    bist_addr  = AW'(address);
    bist_wdata = data;
  endtask

  task automatic idle();
    @(negedge clk);
    req      = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic expect_ready(input logic value, input string where);
    if (ready !== value) begin
      errors++;
      $display("ERROR %0t: sram kind %0d ready %b %s, expected %b", $time, KIND, ready, where, value);
    end
  endtask

  // Switch the port while requests keep coming on both ports, and check
  // the two guard cycles.
  task automatic switch_port(input logic to_bist);
    @(negedge clk);
    bist_mode  = to_bist;
    req        = 1'b1;
    we         = 1'b1;
    addr       = AW'(3);
    wdata      = random_word();
    bist_men   = 1'b1;
    bist_wen   = 1'b1;
    bist_addr  = AW'(4);
    bist_wdata = random_word();
    #1 expect_ready(1'b0, "in the cycle before the enable changes");
    @(negedge clk);
    #1 expect_ready(1'b0, "in the cycle after the enable changes");
    @(negedge clk);
    #1 expect_ready(1'b1, "two cycles after the switch");
    idle();
  endtask

  initial begin
    finished = 1'b0;
    wait (run);

    // Functional port, every address written and read back to back
    for (int address = 0; address < DEPTH; address++) functional(1'b1, address, random_word());
    for (int address = 0; address < DEPTH; address++) functional(1'b0, address, '0);
    repeat (20) begin
      int address;
      address = $urandom_range(0, DEPTH - 1);
      functional(1'b1, address, random_word());
      functional(1'b0, address, '0);
    end
    idle();
    idle();

    // Into BIST with traffic on both ports
    switch_port(1'b1);
    for (int address = 0; address < DEPTH; address += 5) bist_access(1'b1, address, random_word());
    for (int address = 0; address < DEPTH; address++) bist_access(1'b0, address, '0);
    idle();
    idle();

    // Back to the functional port, which must see what BIST wrote
    switch_port(1'b0);
    for (int address = 0; address < DEPTH; address++) functional(1'b0, address, '0);
    idle();
    repeat (4) idle();
    if (reads_checked < 3 * DEPTH) begin
      errors++;
      $display("ERROR: sram kind %0d checked only %0d reads", KIND, reads_checked);
    end
    $display("sram kind %0d: %0d reads checked, %0d errors", KIND, reads_checked, errors);
    finished = 1'b1;
  end

endmodule

module sram_wrapper_tb;

  logic clk = 1'b0;
  logic run = 1'b0;
  logic bad_expectation;
  logic [3:0] finished;
  int errors [4];

  always #3.75 clk = !clk;

  sram_wrapper_check #(.AW(8), .DW(48), .KIND(0)) u_check_256x48 (.clk, .run, .bad_expectation, .finished(finished[0]), .errors(errors[0]));
  sram_wrapper_check #(.AW(6), .DW(64), .KIND(1)) u_check_64x64  (.clk, .run, .bad_expectation, .finished(finished[1]), .errors(errors[1]));
  sram_wrapper_check #(.AW(8), .DW(32), .KIND(2)) u_check_256x32 (.clk, .run, .bad_expectation, .finished(finished[2]), .errors(errors[2]));
  sram_wrapper_check #(.AW(8), .DW(64), .KIND(3)) u_check_256x64 (.clk, .run, .bad_expectation, .finished(finished[3]), .errors(errors[3]));

  initial begin
    bad_expectation = $test$plusargs("bad_expectation");
    repeat (4) @(posedge clk);
    run = 1'b1;
    wait (&finished);
    if (errors[0] + errors[1] + errors[2] + errors[3] == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d errors)", errors[0] + errors[1] + errors[2] + errors[3]);
    $finish;
  end

endmodule
