`timescale 1ns/1ps

module decision_out_tb;

  logic core_clk_pad = 1'b0;
  logic rst_n_pad = 1'b0;
  logic test_mode = 1'b0;
  logic dp_rst = 1'b0;

  always #3.75 core_clk_pad = !core_clk_pad;

  // CLOCKS AND RESETS
  logic core_clk;
  logic adc_clk;
  logic spi_sclk;
  logic dec_div_clk;
  logic core_rst_n;
  logic dp_rst_n;
  logic adc_rst_n;
  logic cvt_rst_n;
  logic dec_rst_n;
  logic spi_rst_n;

  fusilier_clock_reset u_clock_reset (
    .core_clk_pad (core_clk_pad),
    .adc_clk_pad  (1'b0),
    .spi_sclk_pad (1'b0),
    .rst_n_pad    (rst_n_pad),
    .spi_cs_n     (1'b1),
    .test_mode    (test_mode),
    .cvt_rst      (1'b0),
    .dp_rst       (dp_rst),
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .spi_sclk     (spi_sclk),
    .dec_div_clk  (dec_div_clk),
    .core_rst_n   (core_rst_n),
    .dp_rst_n     (dp_rst_n),
    .adc_rst_n    (adc_rst_n),
    .cvt_rst_n    (cvt_rst_n),
    .dec_rst_n    (dec_rst_n),
    .spi_rst_n    (spi_rst_n)
  );

  // DUT
  logic       decision = 1'b0;
  logic       decision_valid = 1'b0;
  logic [1:0] dec_data;
  logic       dec_valid;
  logic       dec_clk;

  fusilier_decision_out dut (
    .core_clk       (core_clk),
    .core_rst_n     (dp_rst_n),
    .dec_div_clk    (dec_div_clk),
    .dec_rst_n      (dec_rst_n),
    .decision       (decision),
    .decision_valid (decision_valid),
    .dec_data       (dec_data),
    .dec_valid      (dec_valid),
    .dec_clk        (dec_clk)
  );

  // BOARD SIDE
  // The board takes the pair on the rising edge of dec_clk.
  int  errors = 0;
  bit  sent [$];
  int  sent_time [$];
  int  pairs_received = 0;
  int  worst_latency = 0;
  real last_launch = 0.0;
  real clock_delay_min = 1.0e9;
  real clock_delay_max = 0.0;
  bit  bad_expectation;

  task automatic fail_with(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge dec_div_clk) last_launch = $realtime;

  always @(posedge dec_clk) begin
    real delay;
    delay = $realtime - last_launch;
    if (last_launch > 0.0 && delay < clock_delay_min) clock_delay_min = delay;
    if (last_launch > 0.0 && delay > clock_delay_max) clock_delay_max = delay;
    if (!dec_valid && dec_data != 2'b00) fail_with("dec_data not 0 without dec_valid");
    if (dec_valid) begin
      for (int slot = 0; slot < 2; slot++) begin
        bit expected;
        int latency;
        if (sent.size() == 0) begin
          fail_with("pair without a decision sent");
        end else begin
          expected = sent.pop_front();
          latency = ($time - sent_time.pop_front()) / 15;
          if (slot == 1 && latency > worst_latency) worst_latency = latency;
          if (bad_expectation && pairs_received == 50) expected = !expected;
          if (dec_data[slot] != expected) fail_with($sformatf("pair %0d bit %0d is %b", pairs_received, slot, dec_data[slot]));
        end
      end
      pairs_received++;
    end
  end

  // DECISION SOURCE
  task automatic payload(int symbols);
    for (int index = 0; index < symbols; index++) begin
      @(negedge core_clk);
      decision_valid = 1'b1;
      decision = 1'($urandom);
      sent.push_back(decision);
      sent_time.push_back(int'($time));
    end
    @(negedge core_clk);
    decision_valid = 1'b0;
    decision = 1'($urandom);
  endtask

  initial begin
    bad_expectation = $test$plusargs("bad_expectation");
    repeat (4) @(negedge core_clk);
    rst_n_pad = 1'b1;
    repeat (10) @(negedge core_clk);

    // Payloads at both phases of the divider
    for (int burst = 0; burst < 6; burst++) begin
      payload(64 * (burst + 1));
      repeat (32 + burst) begin
        @(negedge core_clk);
        decision = 1'($urandom);
      end
    end

    // Datapath reset in between
    @(negedge core_clk);
    dp_rst = 1'b1;
    repeat (8) @(negedge core_clk);
    dp_rst = 1'b0;
    repeat (10) @(negedge core_clk);
    payload(128);
    repeat (40) @(negedge core_clk);

    if (sent.size() != 0) fail_with($sformatf("%0d decisions never left", sent.size()));
    if (clock_delay_min < 11.24 || clock_delay_max > 11.26) fail_with("dec_clk not 11.25 ns after the launch edge");
    if (worst_latency > 8) fail_with($sformatf("pair left %0d dec_div_clk cycles after its second decision", worst_latency));
    $display("%0d pairs, dec_clk %0.2f..%0.2f ns after launch, at most %0d dec_div_clk cycles from the second decision",
             pairs_received, clock_delay_min, clock_delay_max, worst_latency);
    if (errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
