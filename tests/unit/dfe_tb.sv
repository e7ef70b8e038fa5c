module dfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CYCLES = 30000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [13:0] z = '0;
  logic ref_train = 1'b0;
  logic ref_bit = 1'b0;
  logic [11:0] amp = 12'h100;
  logic upd_en = 1'b0;
  logic [2:0] step_exp = '0;
  logic load = 1'b0;
  logic [79:0] load_taps = '0;
  logic reg_we = 1'b0;
  logic [2:0] reg_index = '0;
  logic [9:0] reg_wdata = '0;
  logic [79:0] taps;
  logic decision;
  logic [15:0] error;
  logic error_neg;

  always #5 clk = ~clk;

  fusilier_dfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .z         (z),
    .ref_train (ref_train),
    .ref_bit   (ref_bit),
    .amp       (amp),
    .upd_en    (upd_en),
    .step_exp  (step_exp),
    .load      (load),
    .load_taps (load_taps),
    .reg_we    (reg_we),
    .reg_index (reg_index),
    .reg_wdata (reg_wdata),
    .taps      (taps),
    .decision  (decision),
    .error     (error),
    .error_neg (error_neg)
  );

  // REFERENCE MODEL

  // z[n] is presented in cycle n, which is c(n) + 7. Then d[n] is due in
  // cycle n + 1, e[n] in cycle n + 2, and the update of symbol m is written at
  // the end of cycle m + 2. state[t][k] holds tap k in force in cycle t.
  int z_history [CYCLES];
  int state [CYCLES+1][1:8];
  int u_model [CYCLES];
  int d_model [CYCLES];
  int e_model [CYCLES];

  int errors = 0;
  int checks = 0;
  int ones = 0;
  int updates = 0;
  int loads = 0;
  int writes = 0;
  int write_collisions = 0;
  int tap_saturations = 0;
  int trained = 0;

  function automatic int to_signed(int value, int bits);
    if (value >= (1 << (bits - 1))) begin
      return value - (1 << bits);
    end
    return value;
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // decisions before the first symbol are the reset value 0
  function automatic int level(int n);
    if (n < 0) begin
      return -1;
    end
    return 2 * d_model[n] - 1;
  endfunction

  // Tap 1 for d[n] carries every update of a symbol m <= n - 3 and taps 2 to
  // 8 those of m <= n - 4.
  function automatic void slice(int n);
    int u;
    int first_in_force;
    int rest_in_force;
    first_in_force = (n - 3) + 3;
    rest_in_force = (n - 4) + 3;
    u = z_history[n];
    for (int k = 2; k <= 8; k++) begin
      u = u - ((rest_in_force < 0) ? 0 : state[rest_in_force][k]) * level(n - k);
    end
    u = u - state[first_in_force][1] * level(n - 1);
    u_model[n] = u;
    d_model[n] = (u >= 0) ? 1 : 0;
  endfunction

  function automatic int random_tap();
    case ($urandom_range(0, 7))
      0: return 511 - $urandom_range(0, 40);
      1: return -512 + $urandom_range(0, 40);
      2: return to_signed($urandom_range(0, 1023), 10);
      default: return $urandom_range(0, 256) - 128;
    endcase
  endfunction

  function automatic int random_z();
    case ($urandom_range(0, 9))
      0: return ($urandom_range(0, 1) == 1) ? 8191 : -8192;
      1: return to_signed($urandom_range(0, 16383), 14);
      default: return $urandom_range(0, 1200) - 600;
    endcase
  endfunction

  // STIMULUS AND CHECKS

  initial begin
    int t;
    int got;
    int m;
    int step;
    int reference;
    int next_tap;

    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 1; k <= 8; k++) begin
        state[0][k] = 0;
      end

      // Reset for 8 cycles in mid-traffic with the inputs changing. It starts
      // with a falling edge, so that registers on gated clocks see it.
      #1 rst_n = 1'b0;
      repeat (8) begin
        z = 14'($urandom);
        ref_train = 1'($urandom);
        ref_bit = 1'($urandom);
        upd_en = 1'($urandom);
        load = 1'($urandom);
        load_taps = {16'($urandom), 32'($urandom), 32'($urandom)};
        reg_we = 1'($urandom);
        reg_index = 3'($urandom);
        reg_wdata = 10'($urandom);
        @(negedge clk);
      end
      rst_n = 1'b1;

      for (t = 0; t < CYCLES; t++) begin

        // outputs in force in cycle t
        checks++;
        if ($isunknown({taps, decision, error, error_neg})) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: an output is unknown", t);
          end
        end
        for (int k = 1; k <= 8; k++) begin
          got = to_signed(int'(taps[10*k-10 +: 10]), 10);
          checks++;
          if (got != state[t][k]) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: tap %0d is %0d, expected %0d", t, k, got, state[t][k]);
            end
          end
        end
        if (t >= 1) begin
          slice(t - 1);
          checks++;
          ones = ones + d_model[t-1];
          if (int'(decision) != d_model[t-1]) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: d[%0d] is %0b, expected %0d (u %0d)", t, t - 1, decision, d_model[t-1], u_model[t-1]);
            end
          end
        end
        if (t >= 2) begin
          got = to_signed(int'(error), 16);
          checks++;
          if (got != e_model[t-2] || error_neg != (e_model[t-2] < 0)) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: e[%0d] is %0d (neg %0b), expected %0d", t, t - 2, got, error_neg, e_model[t-2]);
            end
          end
        end

        // z of symbol t
        z_history[t] = random_z();
        z = 14'(z_history[t]);

        // reference and amplitude of symbol t - 1
        ref_train = ($urandom_range(0, 1) == 1);
        ref_bit = ($urandom_range(0, 1) == 1);
        if ($urandom_range(0, 199) == 0) begin
          amp = 12'($urandom_range(0, 4095));
        end
        if (t >= 1) begin
          reference = ref_train ? int'(ref_bit) : d_model[t-1];
          e_model[t-1] = u_model[t-1] - int'(amp) * (2 * reference - 1);
          if (ref_train) begin
            trained++;
          end
        end

        // update of symbol t - 2
        upd_en = ($urandom_range(0, 1) == 1) && (t >= 2);
        step_exp = 3'($urandom_range(0, 7));

        // profile load and register write
        load = ($urandom_range(0, 99) == 0);
        for (int k = 1; k <= 8; k++) begin
          load_taps[10*k-10 +: 10] = 10'(random_tap());
        end
        reg_we = ($urandom_range(0, 15) == 0);
        reg_index = 3'($urandom_range(0, 7));
        reg_wdata = 10'(random_tap());
        scan_en = ($urandom_range(0, 19) == 0);

        // a register write in the first cycle after reset
        if (t == 0) begin
          upd_en = 1'b0;
          load = 1'b0;
          reg_we = 1'b1;
          reg_index = 3'd0;
        end

        // taps after the edge that ends cycle t
        m = t - 2;
        step = 1 << step_exp;
        if (load) begin
          loads++;
        end else if (upd_en) begin
          updates++;
        end else if (reg_we) begin
          writes++;
        end
        if (reg_we && (load || upd_en)) begin
          write_collisions++;
        end
        for (int k = 1; k <= 8; k++) begin
          next_tap = state[t][k];
          if (load) begin
            next_tap = to_signed(int'(load_taps[10*k-10 +: 10]), 10);
          end else if (upd_en) begin
            if ((e_model[m] < 0) == (level(m - k) < 0)) begin
              next_tap = next_tap + step;
            end else begin
              next_tap = next_tap - step;
            end
            if (next_tap != saturate(next_tap, 10)) begin
              tap_saturations++;
            end
            next_tap = saturate(next_tap, 10);
          end else if (reg_we && int'(reg_index) == k - 1) begin
            next_tap = to_signed(int'(reg_wdata), 10);
          end
          state[t+1][k] = next_tap;
        end

        @(negedge clk);
      end
    end

    $display("two resets, %0d cycles after each, checks %0d, ones %0d, trained %0d, updates %0d, loads %0d, writes %0d",
             CYCLES, checks, ones, trained, updates, loads, writes);
    $display("write collisions %0d, tap saturations %0d", write_collisions, tap_saturations);
    if (tap_saturations == 0 || write_collisions == 0 || ones < CYCLES / 2 || ones > 3 * CYCLES / 2) begin
      $display("coverage hole: saturation, collision or decision balance not reached");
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
