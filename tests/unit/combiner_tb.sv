module combiner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CYCLES = 30000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [11:0] y0 = '0;
  logic [11:0] y1 = '0;
  logic [11:0] y2 = '0;
  logic [13:0] z;
  logic rls_we = 1'b0;
  logic [47:0] rls_w = '0;
  logic load = 1'b0;
  logic [47:0] load_w = '0;
  logic reg_we = 1'b0;
  logic [1:0] reg_index = '0;
  logic [15:0] reg_wdata = '0;
  logic [47:0] weights;
  logic [2:0] w_neg_d;
  logic [2:0] w_zero_d;

  always #5 clk = ~clk;

  fusilier_combiner dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .y0        (y0),
    .y1        (y1),
    .y2        (y2),
    .z         (z),
    .rls_we    (rls_we),
    .rls_w     (rls_w),
    .load      (load),
    .load_w    (load_w),
    .reg_we    (reg_we),
    .reg_index (reg_index),
    .reg_wdata (reg_wdata),
    .weights   (weights),
    .w_neg_d   (w_neg_d),
    .w_zero_d  (w_zero_d)
  );

  // REFERENCE MODEL

  // y[n] is presented in cycle n, which is c(n) + 5, so z[n] is due in cycle
  // n + 2 and the weight signs of symbol n in cycle n + 4. state[t] holds the
  // weights in force in cycle t.
  int y_history [CYCLES][3];
  int state [CYCLES+1][3];

  int errors = 0;
  int checks = 0;
  int loads = 0;
  int rls_writes = 0;
  int reg_writes = 0;
  int load_over_rls = 0;
  int rls_over_reg = 0;
  int zero_weights = 0;
  int saturations_high = 0;
  int saturations_low = 0;

  function automatic int to_signed(int value, int bits);
    if (value >= (1 << (bits - 1))) begin
      return value - (1 << bits);
    end
    return value;
  endfunction

  function automatic int expected_z(int n, output int clamp);
    longint sum;
    longint scaled;
    sum = 0;
    for (int i = 0; i < 3; i++) begin
      sum = sum + longint'(state[n][i]) * longint'(y_history[n][i]);
    end
    scaled = sum >>> 13;
    clamp = 0;
    if (scaled > 8191) begin
      clamp = 1;
      return 8191;
    end
    if (scaled < -8192) begin
      clamp = -1;
      return -8192;
    end
    return int'(scaled);
  endfunction

  function automatic int random_weight();
    case ($urandom_range(0, 5))
      0: return 0;
      1: return 32767 - $urandom_range(0, 100);
      2: return -32768 + $urandom_range(0, 100);
      3: return to_signed($urandom_range(0, 8191), 13);
      default: return to_signed($urandom_range(0, 65535), 16);
    endcase
  endfunction

  function automatic int random_y();
    if ($urandom_range(0, 7) == 0) begin
      return ($urandom_range(0, 1) == 1) ? 2047 : -2048;
    end
    return to_signed($urandom_range(0, 4095), 12);
  endfunction

  // STIMULUS AND CHECKS

  initial begin
    int t;
    int expected;
    int got;
    int clamp;
    int next_weight;

    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 3; i++) begin
        state[0][i] = 2731;
      end

      // Reset for 8 cycles in mid-traffic with the inputs changing. It starts
      // with a falling edge, so that registers on gated clocks see it.
      #1 rst_n = 1'b0;
      repeat (8) begin
        y0 = 12'($urandom);
        y1 = 12'($urandom);
        y2 = 12'($urandom);
        rls_we = 1'($urandom);
        rls_w = {16'($urandom), 32'($urandom)};
        load = 1'($urandom);
        load_w = {32'($urandom), 16'($urandom)};
        reg_we = 1'($urandom);
        reg_index = 2'($urandom);
        reg_wdata = 16'($urandom);
        @(negedge clk);
      end
      rst_n = 1'b1;

      for (t = 0; t < CYCLES; t++) begin

        // outputs in force in cycle t
        checks++;
        if ($isunknown({weights, z, w_neg_d, w_zero_d})) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: an output is unknown", t);
          end
        end
        for (int i = 0; i < 3; i++) begin
          got = to_signed(int'(weights[16*i +: 16]), 16);
          checks++;
          if (got != state[t][i]) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: weight %0d is %0d, expected %0d", t, i, got, state[t][i]);
            end
          end
        end
        if (t >= 2) begin
          expected = expected_z(t - 2, clamp);
          got = to_signed(int'(z), 14);
          checks++;
          if (clamp > 0) begin
            saturations_high++;
          end
          if (clamp < 0) begin
            saturations_low++;
          end
          if (got != expected) begin
            errors++;
            if (errors <= 10) begin
              $display("cycle %0d: z[%0d] is %0d, expected %0d", t, t - 2, got, expected);
            end
          end
        end
        if (t >= 4) begin
          for (int i = 0; i < 3; i++) begin
            checks++;
            if (w_neg_d[i] != (state[t-4][i] < 0) || w_zero_d[i] != (state[t-4][i] == 0)) begin
              errors++;
              if (errors <= 10) begin
                $display("cycle %0d: sign of weight %0d for symbol %0d is neg %0b zero %0b, weight was %0d",
                         t, i, t - 4, w_neg_d[i], w_zero_d[i], state[t-4][i]);
              end
            end
          end
        end

        // inputs of cycle t
        for (int i = 0; i < 3; i++) begin
          y_history[t][i] = random_y();
        end
        y0 = 12'(y_history[t][0]);
        y1 = 12'(y_history[t][1]);
        y2 = 12'(y_history[t][2]);
        load = ($urandom_range(0, 7) == 0);
        rls_we = ($urandom_range(0, 5) == 0);
        reg_we = ($urandom_range(0, 3) == 0);
        reg_index = 2'($urandom_range(0, 3));
        reg_wdata = 16'(random_weight());
        for (int i = 0; i < 3; i++) begin
          load_w[16*i +: 16] = 16'(random_weight());
          rls_w[16*i +: 16] = 16'(random_weight());
        end
        scan_en = ($urandom_range(0, 19) == 0);

        // a register write in the first cycle after reset
        if (t == 0) begin
          load = 1'b0;
          rls_we = 1'b0;
          reg_we = 1'b1;
          reg_index = 2'd1;
        end

        // weights after the edge that ends cycle t
        if (load) begin
          loads++;
        end else if (rls_we) begin
          rls_writes++;
        end else if (reg_we && reg_index != 3) begin
          reg_writes++;
        end
        if (load && rls_we) begin
          load_over_rls++;
        end
        if (rls_we && reg_we) begin
          rls_over_reg++;
        end
        for (int i = 0; i < 3; i++) begin
          next_weight = state[t][i];
          if (load) begin
            next_weight = to_signed(int'(load_w[16*i +: 16]), 16);
          end else if (rls_we) begin
            next_weight = to_signed(int'(rls_w[16*i +: 16]), 16);
          end else if (reg_we && int'(reg_index) == i) begin
            next_weight = to_signed(int'(reg_wdata), 16);
          end
          if (next_weight == 0) begin
            zero_weights++;
          end
          state[t+1][i] = next_weight;
        end

        @(negedge clk);
      end
    end

    $display("two resets, %0d cycles after each, checks %0d, loads %0d, RLS writes %0d, register writes %0d",
             CYCLES, checks, loads, rls_writes, reg_writes);
    $display("load over RLS %0d, RLS over register %0d, zero weights %0d, z clamped high %0d, low %0d",
             load_over_rls, rls_over_reg, zero_weights, saturations_high, saturations_low);
    if (load_over_rls == 0 || rls_over_reg == 0 || zero_weights == 0 || saturations_high == 0 || saturations_low == 0) begin
      $display("coverage hole: a collision, zero weight or saturation case was never reached");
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
