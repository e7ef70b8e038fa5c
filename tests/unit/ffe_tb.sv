module ffe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TAPS = 8;
  parameter int CYCLES = 30000;

  localparam int CENTRE = TAPS / 2 - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [11:0] pair = '0;
  logic [11:0] y;
  logic upd_en = 1'b0;
  logic upd_err_neg = 1'b0;
  logic upd_w_neg = 1'b0;
  logic upd_w_zero = 1'b0;
  logic [2:0] step_exp = '0;
  logic load = 1'b0;
  logic [TAPS*16-1:0] load_coeffs = '0;
  logic reg_we = 1'b0;
  logic [3:0] reg_tap = '0;
  logic [15:0] reg_wdata = '0;
  logic [TAPS*16-1:0] coeffs;

  always #5 clk = ~clk;

  fusilier_ffe #(.TAPS(TAPS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pair        (pair),
    .y           (y),
    .upd_en      (upd_en),
    .upd_err_neg (upd_err_neg),
    .upd_w_neg   (upd_w_neg),
    .upd_w_zero  (upd_w_zero),
    .step_exp    (step_exp),
    .load        (load),
    .load_coeffs (load_coeffs),
    .reg_we      (reg_we),
    .reg_tap     (reg_tap),
    .reg_wdata   (reg_wdata),
    .coeffs      (coeffs)
  );

  // REFERENCE MODEL

  // Symbol n is presented in cycle n, so c(n) = n. state[t] holds the taps in
  // force in cycle t, written by the edge that ends cycle t - 1.
  int sample [2*CYCLES+2];
  int state [CYCLES+1][TAPS];

  int errors = 0;
  int checks = 0;
  int updates = 0;
  int held = 0;
  int loads = 0;
  int writes = 0;
  int write_collisions = 0;
  int tap_saturations = 0;
  int output_saturations = 0;

  function automatic int sample_at(int index);
    if (index < 0) begin
      return 0;
    end
    return sample[index];
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic int to_signed(int value, int bits);
    if (value >= (1 << (bits - 1))) begin
      return value - (1 << bits);
    end
    return value;
  endfunction

  // The taps for y[n] carry every update of a symbol m <= n - 8 and no later
  // one. The update of m is written at the end of cycle c(m) + 9.
  function automatic int expected_y(int n, output bit saturated);
    int last_update;
    int in_force;
    longint sum;
    longint scaled;
    last_update = n - 8;
    in_force = last_update + 9 + 1;
    sum = 0;
    for (int k = 0; k < TAPS; k++) begin
      sum = sum + longint'(state[in_force][k]) * longint'(sample_at(2 * n + 1 - k));
    end
    scaled = sum >>> 10;
    saturated = (scaled > 2047) || (scaled < -2048);
    return saturate(scaled, 12);
  endfunction

  function automatic int random_coefficient();
    case ($urandom_range(0, 3))
      0: return to_signed($urandom_range(0, 65535), 16);
      1: return 32767 - $urandom_range(0, 300);
      2: return -32768 + $urandom_range(0, 300);
      default: return to_signed($urandom_range(0, 8191), 14);
    endcase
  endfunction

  function automatic int random_sample();
    if ($urandom_range(0, 7) == 0) begin
      return ($urandom_range(0, 1) == 1) ? 31 : -32;
    end
    return to_signed($urandom_range(0, 63), 6);
  endfunction

  // STIMULUS AND CHECKS

  initial begin
    int t;
    int early;
    int late;
    int m;
    int expected;
    int got;
    int next_tap;
    int step;
    bit flip;
    bit saturated;

    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < TAPS; k++) begin
        state[0][k] = (k == CENTRE) ? 16384 : 0;
      end

      // Reset for 8 cycles in mid-traffic with the inputs changing. It starts
      // with a falling edge, so that registers on gated clocks see it.
      #1 rst_n = 1'b0;
      repeat (8) begin
        pair = 12'($urandom);
        upd_en = 1'($urandom);
        load = 1'($urandom);
        load_coeffs = {TAPS{16'($urandom)}};
        reg_we = 1'($urandom);
        reg_tap = 4'($urandom);
        reg_wdata = 16'($urandom);
        @(negedge clk);
      end
      rst_n = 1'b1;

      for (t = 0; t < CYCLES; t++) begin

        // outputs in force in cycle t
        checks++;
        if ($isunknown({coeffs, y})) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: an output is unknown", t);
          end
        end
        for (int k = 0; k < TAPS; k++) begin
          got = to_signed(int'(coeffs[16*k +: 16]), 16);
          checks++;
          if (got != state[t][k]) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: tap %0d is %0d, expected %0d", t, k, got, state[t][k]);
            end
          end
        end
        if (t >= 5) begin
          expected = expected_y(t - 5, saturated);
          got = to_signed(int'(y), 12);
          checks++;
          if (saturated) begin
            output_saturations++;
          end
          if (got != expected) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: y[%0d] is %0d, expected %0d", t, t - 5, got, expected);
            end
          end
        end

        // samples of symbol t
        early = random_sample();
        late = random_sample();
        sample[2*t] = early;
        sample[2*t+1] = late;
        pair = {late[5:0], early[5:0]};

        // update of symbol t - 9
        upd_en = ($urandom_range(0, 1) == 1);
        upd_err_neg = ($urandom_range(0, 1) == 1);
        upd_w_neg = ($urandom_range(0, 1) == 1);
        upd_w_zero = ($urandom_range(0, 9) == 0);
        step_exp = 3'($urandom_range(0, 7));

        // profile load and register write
        load = ($urandom_range(0, 99) == 0);
        for (int k = 0; k < TAPS; k++) begin
          load_coeffs[16*k +: 16] = 16'(random_coefficient());
        end
        reg_we = ($urandom_range(0, 15) == 0);
        reg_tap = 4'($urandom_range(0, 15));
        reg_wdata = 16'(random_coefficient());
        scan_en = ($urandom_range(0, 19) == 0);

        // a register write in the first cycle after reset
        if (t == 0) begin
          upd_en = 1'b0;
          load = 1'b0;
          reg_we = 1'b1;
          reg_tap = 4'(CENTRE);
        end

        // taps after the edge that ends cycle t
        m = t - 9;
        step = 1 << step_exp;
        if (load) begin
          loads++;
        end else if (upd_en && !upd_w_zero) begin
          updates++;
        end else if (reg_we && int'(reg_tap) < TAPS) begin
          writes++;
        end
        if (upd_en && upd_w_zero) begin
          held++;
        end
        if (reg_we && (load || (upd_en && !upd_w_zero))) begin
          write_collisions++;
        end
        for (int k = 0; k < TAPS; k++) begin
          next_tap = state[t][k];
          if (load) begin
            next_tap = to_signed(int'(load_coeffs[16*k +: 16]), 16);
          end else if (upd_en && !upd_w_zero) begin
            flip = upd_err_neg ^ upd_w_neg ^ (sample_at(2 * m + 1 - k) < 0);
            next_tap = flip ? next_tap + step : next_tap - step;
            if (next_tap != saturate(longint'(next_tap), 16)) begin
              tap_saturations++;
            end
            next_tap = saturate(longint'(next_tap), 16);
          end else if (reg_we && int'(reg_tap) == k) begin
            next_tap = to_signed(int'(reg_wdata), 16);
          end
          state[t+1][k] = next_tap;
        end

        @(negedge clk);
      end
    end

    $display("TAPS %0d, two resets, %0d cycles after each, checks %0d, updates %0d, held %0d, loads %0d, writes %0d",
             TAPS, CYCLES, checks, updates, held, loads, writes);
    $display("write collisions %0d, tap saturations %0d, output saturations %0d",
             write_collisions, tap_saturations, output_saturations);
    if (tap_saturations == 0 || output_saturations == 0 || write_collisions == 0) begin
      $display("coverage hole: a saturation or collision case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
