module fusilier_dec_monitor (
  input logic       dec_clk,
  input logic [1:0] dec_data,
  input logic       dec_valid,
  input logic       rst_n,
  input logic       enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 65536;

  logic     decisions [0:DEPTH-1];
  int       count;
  int       pair_count;
  int       idle_data_errors;
  int       unknown_errors;
  int       overflow_errors;
  int       timing_errors;
  realtime  first_time;
  realtime  last_rise;
  realtime  clock_period;
  realtime  expected_period = 15ns;

  initial begin
    count            = 0;
    pair_count       = 0;
    idle_data_errors = 0;
    unknown_errors   = 0;
    overflow_errors  = 0;
    timing_errors    = 0;
    first_time       = 0;
    last_rise        = 0;
    clock_period     = 0;
  end

  // OUTPUT TIMING
  // The outputs launch 11.25 ns ahead of the next dec_clk rise, so a change
  // must fall between 1.0 ns after a rise and 6.0 ns before the next one.
  // The chip reset clears the outputs at any time, so timing restarts after it.
  always @(rst_n)
    last_rise = 0;

  always @(dec_data or dec_valid) begin
    if (enable && rst_n && last_rise > 0) begin
      realtime since_rise;
      since_rise = $realtime - last_rise;
      if (since_rise < 1.0ns || since_rise > 9.0ns) begin
        timing_errors++;
        if (timing_errors <= 4)
          $display("CHECK FAIL [monitor] %0t: decision outputs change %0.2f ns after dec_clk rose",
                   $realtime, since_rise / 1ns);
      end
    end
  end

  always @(posedge dec_clk) begin
    clock_period = (last_rise > 0) ? $realtime - last_rise : expected_period;
    last_rise    = $realtime;
    if (enable && clock_period < 2 * expected_period && clock_period != expected_period) begin
      timing_errors++;
      if (timing_errors <= 4)
        $display("CHECK FAIL [monitor] %0t: dec_clk period %0.3f ns", $realtime, clock_period / 1ns);
    end
  end

  always @(posedge dec_clk) begin
    if (enable) begin
      if ($isunknown({dec_valid, dec_data})) begin
        unknown_errors++;
        if (unknown_errors <= 4)
          $display("CHECK FAIL [monitor] %0t: decision outputs unknown, valid %b data %b",
                   $realtime, dec_valid, dec_data);
      end else if (dec_valid) begin
        if (count + 2 > DEPTH) begin
          overflow_errors++;
        end else begin
          decisions[count]     = dec_data[0];
          decisions[count + 1] = dec_data[1];
          count += 2;
        end
        if (pair_count == 0)
          first_time = $realtime;
        pair_count++;
      end else if (dec_data != 2'b00) begin
        idle_data_errors++;
        if (idle_data_errors <= 4)
          $display("CHECK FAIL [monitor] %0t: dec_data %b while dec_valid is 0", $realtime, dec_data);
      end
    end
  end

endmodule
