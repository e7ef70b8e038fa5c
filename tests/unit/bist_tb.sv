`timescale 1ns/1ps

module bist_check #(
  parameter int NODE_ID_BITS = 5
) (
  output logic finished,
  output int   errors
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.75 clk = !clk;

  initial errors = 0;

  // BIST
  logic         start = 1'b0;
  logic [2:0]   inject_sel = '0;
  logic         inject_en = 1'b0;
  logic         busy;
  logic         done;
  logic         done_pulse;
  logic [7:0]   fail;
  logic         bist_mode;
  logic [7:0]   bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [143:0] bist_wdata_snap;
  logic [255:0] bist_wdata_bank;
  logic [31:0]  bist_wdata_train;
  logic [7:0]   ready;
  logic [143:0] rdata_snap;
  logic [255:0] rdata_bank;
  logic [31:0]  rdata_train;

  fusilier_bist #(.NODE_ID_BITS(NODE_ID_BITS)) dut (.*);

  // SRAMS WITH RANDOM FUNCTIONAL TRAFFIC
  // The functional ports keep requesting through BIST entry and exit, so the
  // guard assertions in the wrappers see the worst case.
  logic [7:0]  func_req = '0;
  logic [7:0]  func_we = '0;
  logic [7:0]  func_addr [8];
  logic [63:0] func_wdata [8];

  always @(negedge clk) begin
    for (int sram = 0; sram < 8; sram++) begin
      func_req[sram]   = $urandom_range(0, 1);
      func_we[sram]    = $urandom_range(0, 1);
      func_addr[sram]  = 8'($urandom);
      func_wdata[sram] = {$urandom, $urandom};
    end
  end

  fusilier_sram_256x48 u_snapshot0 (.clk, .req(func_req[0]), .we(func_we[0]), .addr(func_addr[0]), .wdata(func_wdata[0][47:0]), .rdata(rdata_snap[47:0]),
    .bist_mode, .bist_men(bist_men[0]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_snap[47:0]), .ready(ready[0]));
  fusilier_sram_256x48 u_snapshot1 (.clk, .req(func_req[1]), .we(func_we[1]), .addr(func_addr[1]), .wdata(func_wdata[1][47:0]), .rdata(rdata_snap[95:48]),
    .bist_mode, .bist_men(bist_men[1]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_snap[95:48]), .ready(ready[1]));
  fusilier_sram_256x48 u_snapshot2 (.clk, .req(func_req[2]), .we(func_we[2]), .addr(func_addr[2]), .wdata(func_wdata[2][47:0]), .rdata(rdata_snap[143:96]),
    .bist_mode, .bist_men(bist_men[2]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_snap[143:96]), .ready(ready[2]));
  // Profile banks of 64 words with 5-bit node IDs, 256 words with 7-bit ones
  if (NODE_ID_BITS == 7) begin : g_banks
    fusilier_sram_256x64 u_ffe_bank0 (.clk, .req(func_req[3]), .we(func_we[3]), .addr(func_addr[3]), .wdata(func_wdata[3]), .rdata(rdata_bank[63:0]),
      .bist_mode, .bist_men(bist_men[3]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_bank[63:0]), .ready(ready[3]));
    fusilier_sram_256x64 u_ffe_bank1 (.clk, .req(func_req[4]), .we(func_we[4]), .addr(func_addr[4]), .wdata(func_wdata[4]), .rdata(rdata_bank[127:64]),
      .bist_mode, .bist_men(bist_men[4]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_bank[127:64]), .ready(ready[4]));
    fusilier_sram_256x64 u_ffe_bank2 (.clk, .req(func_req[5]), .we(func_we[5]), .addr(func_addr[5]), .wdata(func_wdata[5]), .rdata(rdata_bank[191:128]),
      .bist_mode, .bist_men(bist_men[5]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_bank[191:128]), .ready(ready[5]));
    fusilier_sram_256x64 u_dfe_bank (.clk, .req(func_req[6]), .we(func_we[6]), .addr(func_addr[6]), .wdata(func_wdata[6]), .rdata(rdata_bank[255:192]),
      .bist_mode, .bist_men(bist_men[6]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_bank[255:192]), .ready(ready[6]));
  end else begin : g_banks
    fusilier_sram_64x64 u_ffe_bank0 (.clk, .req(func_req[3]), .we(func_we[3]), .addr(func_addr[3][5:0]), .wdata(func_wdata[3]), .rdata(rdata_bank[63:0]),
      .bist_mode, .bist_men(bist_men[3]), .bist_wen, .bist_ren, .bist_addr(bist_addr[5:0]), .bist_wdata(bist_wdata_bank[63:0]), .ready(ready[3]));
    fusilier_sram_64x64 u_ffe_bank1 (.clk, .req(func_req[4]), .we(func_we[4]), .addr(func_addr[4][5:0]), .wdata(func_wdata[4]), .rdata(rdata_bank[127:64]),
      .bist_mode, .bist_men(bist_men[4]), .bist_wen, .bist_ren, .bist_addr(bist_addr[5:0]), .bist_wdata(bist_wdata_bank[127:64]), .ready(ready[4]));
    fusilier_sram_64x64 u_ffe_bank2 (.clk, .req(func_req[5]), .we(func_we[5]), .addr(func_addr[5][5:0]), .wdata(func_wdata[5]), .rdata(rdata_bank[191:128]),
      .bist_mode, .bist_men(bist_men[5]), .bist_wen, .bist_ren, .bist_addr(bist_addr[5:0]), .bist_wdata(bist_wdata_bank[191:128]), .ready(ready[5]));
    fusilier_sram_64x64 u_dfe_bank (.clk, .req(func_req[6]), .we(func_we[6]), .addr(func_addr[6][5:0]), .wdata(func_wdata[6]), .rdata(rdata_bank[255:192]),
      .bist_mode, .bist_men(bist_men[6]), .bist_wen, .bist_ren, .bist_addr(bist_addr[5:0]), .bist_wdata(bist_wdata_bank[255:192]), .ready(ready[6]));
  end

  fusilier_sram_256x32 u_training (.clk, .req(func_req[7]), .we(func_we[7]), .addr(func_addr[7]), .wdata(func_wdata[7][31:0]), .rdata(rdata_train),
    .bist_mode, .bist_men(bist_men[7]), .bist_wen, .bist_ren, .bist_addr, .bist_wdata(bist_wdata_train), .ready(ready[7]));

  // HANDSHAKE MONITOR
  int  done_pulses = 0;
  bit  busy_prev = 1'b0;
  bit  mode_prev = 1'b0;
  bit  start_prev = 1'b0;
  bit  bad_expectation;

  task automatic fail_with(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %0d-bit IDs: %s", $time, NODE_ID_BITS, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (done_pulse) done_pulses++;
      if (busy && !busy_prev && !start_prev) fail_with("busy rose without start the cycle before");
      if (bist_mode && !mode_prev && !busy_prev) fail_with("bist_mode rose before busy had been up a cycle");
      if (!busy && busy_prev && (bist_mode || !(&ready))) fail_with("busy fell before the SRAMs were back");
      if (bist_mode && !busy) fail_with("bist_mode without busy");
      if (|bist_men && !bist_mode) fail_with("BIST enable outside BIST mode");
    end
    busy_prev  = busy;
    mode_prev  = bist_mode;
    start_prev = start;
  end

  // SEQUENCES
  task automatic run_bist(input logic inject, input int sram, input logic [7:0] expected, input string name);
    int cycles;
    int pulses_before;
    pulses_before = done_pulses;
    @(negedge clk);
    inject_en  = inject;
    inject_sel = 3'(sram);
    start      = 1'b1;
    @(negedge clk);
    start      = 1'b0;
    cycles = 0;
    while (!done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    if (bad_expectation && name == "clean") expected = 8'h01;
    if (!done) fail_with($sformatf("%s: BIST did not finish", name));
    if (fail !== expected) fail_with($sformatf("%s: fail %b, expected %b", name, fail, expected));
    if (done_pulses != pulses_before + 1) fail_with($sformatf("%s: %0d done pulses", name, done_pulses - pulses_before));
    $display("%0d-bit IDs, %s: fail %b after %0d cycles", NODE_ID_BITS, name, fail, cycles);
  endtask

  initial begin
    finished = 1'b0;
    bad_expectation = $test$plusargs("bad_expectation");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run_bist(1'b0, 0, 8'h00, "clean");
    for (int sram = 0; sram < 8; sram++) begin
      run_bist(1'b1, sram, 8'(1 << sram), $sformatf("inject sram %0d", sram));
    end

    // A cell flipped after the w1 element must be found by r1
    fork
      run_bist(1'b0, 0, 8'h80, "cell flipped in the training store");
      begin
        repeat (900) @(negedge clk);
        u_training.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][5] = 1'b0;
      end
    join

    // The very last read of the run must still reach the fail bits
    fork
      run_bist(1'b0, 0, 8'h01, "cell flipped before the last read");
      begin
        repeat (2400) @(negedge clk);
        u_snapshot0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][47] = 1'b1;
      end
    join

    // Profile bank words above 63 exist with 7-bit node IDs only, and BIST
    // must reach them there
    if (NODE_ID_BITS == 7) begin
      fork
        run_bist(1'b0, 0, 8'h10, "cell flipped in profile bank word 200");
        begin
          repeat (900) @(negedge clk);
          g_banks.u_ffe_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][3] = 1'b0;
        end
      join
    end

    run_bist(1'b0, 0, 8'h00, "clean again");
    finished = 1'b1;
  end

endmodule

module bist_tb;

  logic [1:0] finished;
  int         errors [2];

  bist_check #(.NODE_ID_BITS(5)) u_check_32_nodes (.finished(finished[0]), .errors(errors[0]));
  bist_check #(.NODE_ID_BITS(7)) u_check_128_nodes (.finished(finished[1]), .errors(errors[1]));

  initial begin
    wait (&finished);
    if (errors[0] + errors[1] == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d errors)", errors[0] + errors[1]);
    $finish;
  end

endmodule
