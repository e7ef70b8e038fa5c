// RLS engine that trains the three combiner weights.
module fusilier_rls (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [11:0] y0,
  input  logic [11:0] y1,
  input  logic [11:0] y2,
  input  logic        capture,
  input  logic [15:0] error,
  input  logic        restart,
  input  logic [2:0]  lambda_exp,
  input  logic [23:0] pinit,
  input  logic [47:0] weights,
  output logic        w_we,
  output logic [47:0] w_new,
  output logic        busy
);

  import fusilier_pkg::RLS_PINIT_RESET;

  localparam logic [5:0] RESTART_EXPONENT = 6'd30;

  // SCHEDULE CONTROL
  // stage is one-hot over the schedule cycles, so every select and clock
  // enable below comes from a register set in the cycle before its use. The
  // operand selects are kept once per multiplier to hold their fanout at 16.
  logic        launch_0;
  logic        launch_1;
  logic        launch_2;
  logic        running;
  logic [13:0] stage;
  logic [2:0]  x_select;                // b inputs take xn
  logic [2:0]  h_select;                // a inputs take h
  logic [2:0]  gh_select;               // a inputs take g h
  logic        accumulate;
  logic [2:0]  issue;
  logic        take;

  assign take = capture & enable & ~restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_0   <= 1'b0;
      launch_1   <= 1'b0;
      launch_2   <= 1'b0;
      running    <= 1'b0;
      stage      <= '0;
      x_select   <= '0;
      h_select   <= '0;
      gh_select  <= '0;
      accumulate <= 1'b0;
      issue      <= '0;
    end else if (restart) begin
      launch_0   <= 1'b0;
      launch_1   <= 1'b0;
      launch_2   <= 1'b0;
      running    <= 1'b0;
      stage      <= '0;
      x_select   <= '0;
      h_select   <= '0;
      gh_select  <= '0;
      accumulate <= 1'b0;
      issue      <= '0;
    end else begin
      launch_0   <= take;
      launch_1   <= launch_0;
      launch_2   <= launch_1;
      running    <= launch_2 | (running & ~stage[13]);
      stage      <= {stage[12:0], launch_2};
      x_select   <= {3{launch_1 | launch_2 | stage[0] | stage[1]}};
      h_select   <= {3{stage[1]}};
      gh_select  <= {3{stage[8]}};
      accumulate <= launch_2 | stage[0];
      issue[0]   <= launch_1 | launch_2 | stage[0] | stage[1] | stage[5] | stage[7] | stage[8] | stage[9] | stage[10];
      issue[1]   <= launch_1 | launch_2 | stage[0] | stage[1] | stage[5] | stage[7] | stage[8] | stage[9] | stage[10];
      issue[2]   <= launch_1 | launch_2 | stage[0] | stage[1] | stage[5] | stage[6] | stage[7] | stage[8] | stage[9] | stage[10];
    end
  end

  assign busy = running | launch_0 | launch_1 | launch_2;

  // INPUT NORMALIZATION

  logic signed [11:0] y [3];
  logic signed [11:0] xn [3];
  logic        [3:0]  x_shift;
  logic        [10:0] y_magnitude;
  logic        [3:0]  y_shift;

  assign y[0] = y0;
  assign y[1] = y1;
  assign y[2] = y2;

  always_comb begin
    y_magnitude = '0;
    for (int i = 0; i < 3; i++) begin
      y_magnitude = y_magnitude | 11'(y[i][11] ? ~y[i] : y[i]);
    end
    y_shift = 4'd10;
    for (int b = 0; b < 11; b++) begin
      if (y_magnitude[b]) begin
        y_shift = 4'(10 - b);
      end
    end
  end

  // SIGNAL PEAK
  // The first iteration after a restart scales P by the largest input seen
  // since the restart and not by its own, which may be a closed-eye symbol.
  logic [10:0] y_peak;
  logic [10:0] peak_magnitude;
  logic [3:0]  peak_shift;
  logic [3:0]  first_shift;

  assign peak_magnitude = y_peak | y_magnitude;

  always_comb begin
    peak_shift = 4'd10;
    for (int b = 0; b < 11; b++) begin
      if (peak_magnitude[b]) begin
        peak_shift = 4'(10 - b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_peak <= '0;
    end else if (restart) begin
      y_peak <= '0;
    end else begin
      y_peak <= peak_magnitude;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        xn[i] <= '0;
      end
      x_shift     <= '0;
      first_shift <= '0;
    end else if (take) begin
      for (int i = 0; i < 3; i++) begin
        xn[i] <= y[i] <<< y_shift;
      end
      x_shift     <= y_shift;
      first_shift <= peak_shift;
    end
  end

  // ERROR, LAMBDA AND ITERATION EXPONENT

  logic signed [15:0] minus_error;
  logic        [2:0]  shift_l;
  logic        [5:0]  exponent_p;
  logic               first;
  logic        [5:0]  exponent_it;
  logic        [23:0] pinit_held;
  logic               fault;              // x^T P x < 0, P is no longer positive definite
  logic               sample_clk;

  fusilier_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (stage[0]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_error <= '0;
      shift_l     <= 3'd3;
      exponent_it <= RESTART_EXPONENT;
    end else begin
      minus_error <= (error == 16'h8000) ? 16'sh7fff : -signed'(error);
      shift_l     <= (lambda_exp < 3'd3) ? 3'd3 : lambda_exp;
      exponent_it <= first ? exponent_p - {1'b0, first_shift, 1'b0} : exponent_p;
    end
  end

  // The restart value stays on the free-running clock. It is read in the
  // cycle after the datapath reset, before any gated clock has ticked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pinit_held <= RLS_PINIT_RESET;
    end else if (restart) begin
      pinit_held <= pinit;
    end
  end

  // MULTIPLIERS

  logic signed [15:0] operand_a [3];
  logic signed [15:0] operand_b [3];
  logic signed [31:0] product [3];

  for (genvar k = 0; k < 3; k++) begin : g_multiplier
    fusilier_rls_multiplier u_multiplier (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .issue      (issue[k]),
      .accumulate (accumulate),
      .a          (operand_a[k]),
      .b          (operand_b[k]),
      .addend     (product[(k + 2) % 3]),
      .product    (product[k])
    );
  end

  // OPERANDS

  logic signed [23:0] p_entry [6];        // 00, 01, 02, 11, 12, 22
  logic        [14:0] mantissa;           // Q1.14, leading one in bit 14
  logic        [14:0] mantissa_q14;
  logic        [15:0] seed_value;

  fusilier_rls_operands u_operands (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .launch_1    (launch_1),
    .launch_2    (launch_2),
    .stage       (stage),
    .x_select    (x_select),
    .h_select    (h_select),
    .gh_select   (gh_select),
    .p_entry     (p_entry),
    .xn          (xn),
    .product     (product),
    .seed        (seed_value),
    .mantissa    (mantissa_q14),
    .minus_error (minus_error),
    .shift_l     (shift_l),
    .operand_a   (operand_a),
    .operand_b   (operand_b)
  );

  // DENOMINATOR AND RECIPROCAL SEED

  logic signed [29:0] quadratic;          // x^T h
  logic        [5:0]  align;
  logic        [34:0] denominator;        // D, Q19.16
  logic signed [34:0] aligned;
  logic        [4:0]  leading;
  logic        [16:0] lambda_q16;
  logic signed [5:0]  exponent_d;
  logic signed [8:0]  align_raw;
  logic signed [8:0]  shift_w_raw;
  logic signed [8:0]  shift_t_raw;
  logic        [5:0]  shift_w;            // weight shift plus 4
  logic        [5:0]  shift_t;

  always_comb begin
    align_raw = 9'(exponent_it) + 9'({x_shift, 1'b0}) - 9'sd28;
    quadratic = 30'(product[0]) + 30'(product[1]) + 30'(product[2]);
    leading   = '0;
    for (int b = 15; b < 35; b++) begin
      if (denominator[b]) begin
        leading = 5'(b);
      end
    end
    mantissa = 15'(denominator >> (leading - 5'd14));
    lambda_q16 = 17'h10000 - (17'h10000 >> shift_l);
  end

  fusilier_rls_seed u_seed (
    .index (mantissa[13:8]),
    .seed  (seed_value)
  );

  always_comb begin
    shift_w_raw = 9'(exponent_it) + 9'(x_shift) + 9'(exponent_d) - 9'sd31;
    shift_t_raw = 9'(exponent_it) + 9'({x_shift, 1'b0}) + 9'(exponent_d) - 9'sd34;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= '0;
    end else if (stage[1]) begin
      align <= (align_raw < 0) ? 6'd0 : (align_raw > 9'sd63) ? 6'd63 : 6'(align_raw);
    end
  end

  logic quadratic_clk;
  logic denominator_clk;
  logic mantissa_clk;
  logic shift_clk;

  fusilier_clock_gate u_quadratic_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gated_clk   (quadratic_clk)
  );

  fusilier_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  fusilier_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  fusilier_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // The alignment of s is taken into the cycle of the sum, so that the
  // denominator's own cycle holds its adder alone.
  always_ff @(posedge quadratic_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= '0;
      fault   <= 1'b0;
    end else begin
      aligned <= (35'(quadratic) <<< 6) >>> align;
      fault   <= quadratic[29];
    end
  end

  always_ff @(posedge denominator_clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
    end else begin
      denominator <= 35'(lambda_q16) + (aligned[34] ? 35'd0 : 35'(aligned));
    end
  end

  always_ff @(posedge mantissa_clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_q14 <= '0;
      exponent_d   <= '0;
    end else begin
      mantissa_q14 <= mantissa;
      exponent_d   <= 6'(leading) - 6'sd16;
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_w <= '0;
      shift_t <= '0;
    end else begin
      shift_w <= (shift_w_raw < 0) ? 6'd4 : (shift_w_raw > 9'sd47) ? 6'd51 : 6'(shift_w_raw + 9'sd4);
      shift_t <= (shift_t_raw < 0) ? 6'd0 : (shift_t_raw > 9'sd63) ? 6'd63 : 6'(shift_t_raw);
    end
  end

  // P UPDATE

  logic signed [25:0] pre [6];
  logic signed [35:0] term [3];

  fusilier_rls_p_update u_p_update (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .stage   (stage),
    .p_entry (p_entry),
    .shift_l (shift_l),
    .shift_w (shift_w),
    .shift_t (shift_t),
    .product (product),
    .pre     (pre),
    .term    (term)
  );

  // WEIGHT UPDATE

  logic signed [17:0] delta [3];
  logic signed [15:0] weight [3];
  logic signed [18:0] weight_sum [3];
  logic signed [15:0] weight_new [3];
  logic               delta_clk;

  fusilier_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (stage[10]),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        delta[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (fault) begin
          delta[i] <= '0;
        end else if (term[i][35:17] != {19{term[i][35]}}) begin
          delta[i] <= term[i][35] ? -18'sh20000 : 18'sh1ffff;
        end else begin
          delta[i] <= term[i][17:0];
        end
      end
    end
  end

  function automatic logic signed [15:0] saturate_16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end else if (value < -32'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      weight[i]     = weights[16 * i +: 16];
      weight_sum[i] = 19'(weight[i]) + 19'(delta[i]);
      weight_new[i] = saturate_16(32'(weight_sum[i]));
    end
  end

  assign w_we  = stage[11];
  assign w_new = {weight_new[2], weight_new[1], weight_new[0]};

  // NORMALIZATION OF P
  // Three lanes take the diagonals in cycle 12 and the other entries in 13.
  // While a restart is pending, or when the iteration lost positive
  // definiteness, the lanes take diag(PINIT) with exponent 30 and the whole
  // restart value is loaded at once, so that no normalized entry of the
  // iteration is left beside it.
  localparam int DIAGONAL [3] = '{0, 3, 5};
  localparam int OFF_DIAGONAL [3] = '{1, 2, 4};

  logic               restart_pending;
  logic               restart_select;
  logic signed [25:0] diagonal [3];
  logic signed [25:0] lane_in [3];
  logic signed [23:0] lane_out [3];
  logic        [5:0]  exponent_in;
  logic        [5:0]  exponent_normalized;

  assign restart_select = restart_pending | (stage[12] & fault);
  assign exponent_in    = restart_select ? RESTART_EXPONENT : exponent_it;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      diagonal[k] = restart_select ? 26'(pinit_held) : pre[DIAGONAL[k]];
      lane_in[k]  = restart_select ? 26'(pinit_held) : stage[13] ? pre[OFF_DIAGONAL[k]] : pre[DIAGONAL[k]];
    end
  end

  fusilier_rls_normalize u_normalize (
    .diagonal     (diagonal),
    .lane_in      (lane_in),
    .exponent_in  (exponent_in),
    .lane_out     (lane_out),
    .exponent_out (exponent_normalized)
  );

  // P STATE

  logic signed [23:0] p_diagonal [3];     // 00, 11, 22
  logic signed [23:0] p_off_diagonal [3]; // 01, 02, 12
  logic               diagonal_clk;
  logic               off_diagonal_clk;

  fusilier_clock_gate u_diagonal_gate (
    .clk         (clk),
    .enable      (restart_pending | stage[12]),
    .test_enable (scan_en),
    .gated_clk   (diagonal_clk)
  );

  fusilier_clock_gate u_off_diagonal_gate (
    .clk         (clk),
    .enable      (restart_select | (stage[13] & ~fault)),
    .test_enable (scan_en),
    .gated_clk   (off_diagonal_clk)
  );

  always_ff @(posedge diagonal_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        p_diagonal[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        p_diagonal[k] <= lane_out[k];
      end
    end
  end

  always_ff @(posedge off_diagonal_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        p_off_diagonal[k] <= '0;
      end
      exponent_p <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        p_off_diagonal[k] <= restart_select ? 24'sd0 : lane_out[k];
      end
      exponent_p <= exponent_normalized;
    end
  end

  assign p_entry[0] = p_diagonal[0];
  assign p_entry[1] = p_off_diagonal[0];
  assign p_entry[2] = p_off_diagonal[1];
  assign p_entry[3] = p_diagonal[1];
  assign p_entry[4] = p_off_diagonal[2];
  assign p_entry[5] = p_diagonal[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first           <= 1'b1;
      restart_pending <= 1'b1;
    end else if (restart) begin
      first           <= 1'b1;
      restart_pending <= 1'b1;
    end else if (restart_pending || stage[13]) begin
      first           <= restart_pending | fault;
      restart_pending <= 1'b0;
    end
  end

endmodule
