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

  logic       launch_0;
  logic       launch_1;
  logic       launch_2;
  logic       running;
  logic [3:0] step;
  logic       take;
  logic       last;

  assign take = capture & enable & ~restart;
  assign last = running & (step == 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_0 <= 1'b0;
      launch_1 <= 1'b0;
      launch_2 <= 1'b0;
      running  <= 1'b0;
      step     <= '0;
    end else if (restart) begin
      launch_0 <= 1'b0;
      launch_1 <= 1'b0;
      launch_2 <= 1'b0;
      running  <= 1'b0;
      step     <= '0;
    end else begin
      launch_0 <= take;
      launch_1 <= launch_0;
      launch_2 <= launch_1;
      if (launch_2) begin
        running <= 1'b1;
        step    <= '0;
      end else if (last) begin
        running <= 1'b0;
        step    <= '0;
      end else if (running) begin
        step <= step + 4'd1;
      end
    end
  end

  assign busy = running | launch_0 | launch_1 | launch_2;

  logic at [14];

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      at[i] = running & (step == 4'(i));
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_error <= '0;
      shift_l     <= 3'd3;
      exponent_it <= RESTART_EXPONENT;
    end else if (restart) begin
      exponent_it <= RESTART_EXPONENT;
    end else if (at[0]) begin
      minus_error <= (error == 16'h8000) ? 16'sh7fff : -signed'(error);
      shift_l     <= (lambda_exp < 3'd3) ? 3'd3 : lambda_exp;
      exponent_it <= first ? exponent_p - {1'b0, first_shift, 1'b0} : exponent_p;
    end else if (at[12] && fault) begin
      exponent_it <= RESTART_EXPONENT;
    end
  end

  // P STATE

  logic signed [23:0] p_entry [6];        // 00, 01, 02, 11, 12, 22
  logic signed [25:0] pre [6];
  logic signed [23:0] p_normalized [6];
  logic        [5:0]  exponent_normalized;
  logic               restart_pending;

  fusilier_rls_normalize u_normalize (
    .pre          (pre),
    .exponent_in  (exponent_it),
    .entry        (p_normalized),
    .exponent_out (exponent_normalized)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        p_entry[i] <= '0;
      end
      exponent_p      <= '0;
      first           <= 1'b1;
      restart_pending <= 1'b1;
    end else if (restart) begin
      first           <= 1'b1;
      restart_pending <= 1'b1;
    end else if (restart_pending || last) begin
      p_entry         <= p_normalized;
      exponent_p      <= exponent_normalized;
      first           <= restart_pending | fault;
      restart_pending <= 1'b0;
    end
  end

  // MULTIPLIERS

  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [4];
  logic signed [31:0] product [4];
  logic               accumulate;

  assign accumulate = at[1] | at[2];

  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    fusilier_rls_multiplier #(
      .ACCUMULATE (k < 3)
    ) u_multiplier (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (running),
      .accumulate (accumulate),
      .a          (operand_a[k]),
      .b          (operand_b[k]),
      .product    (product[k])
    );
  end

  // PRODUCT SLICES

  function automatic logic signed [15:0] saturate_16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end else if (value < -32'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] over_lambda_16(input logic signed [15:0] value,
                                                        input logic [2:0] shift);
    logic signed [17:0] sum;
    sum = 18'(value) + 18'(value >>> shift) + 18'(value >>> {shift, 1'b0});
    return saturate_16(32'(sum));
  endfunction

  logic signed [15:0] h_product [3];
  logic signed [15:0] g0h_product [3];
  logic signed [15:0] gh_product [3];
  logic signed [15:0] residual;           // 2 - m g0, Q1.14

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      h_product[i]   = saturate_16(product[i] >>> 12);
      g0h_product[i] = product[i + 1][30:15];
      gh_product[i]  = saturate_16(product[i + 1] >>> 14);
    end
    residual = {1'b0, ~product[0][29:15]};
  end

  // H, H / LAMBDA AND G H

  logic signed [15:0] h [3];
  logic signed [15:0] hl [3];
  logic signed [15:0] gh [3];
  logic signed [15:0] hl_next;

  assign hl_next = over_lambda_16(h[(step == 4'd5) ? 1 : (step == 4'd6) ? 2 : 0], shift_l);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        h[i]  <= '0;
        hl[i] <= '0;
        gh[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (at[3]) begin
          h[i] <= h_product[i];
        end
        if (running && step == 4'(i + 4)) begin
          hl[i] <= hl_next;
        end
        if (at[9]) begin
          gh[i] <= gh_product[i];
        end
      end
    end
  end

  // DENOMINATOR AND RECIPROCAL SEED

  logic signed [29:0] quadratic;          // x^T h
  logic        [5:0]  align;
  logic        [34:0] denominator;        // D, Q19.16
  logic signed [34:0] aligned;
  logic        [4:0]  leading;
  logic        [14:0] mantissa;           // Q1.14, leading one in bit 14
  logic        [14:0] mantissa_q14;
  logic        [16:0] lambda_q16;
  logic        [15:0] seed_value;
  logic        [15:0] seed;
  logic signed [5:0]  exponent_d;
  logic signed [8:0]  align_raw;
  logic signed [8:0]  shift_w_raw;
  logic signed [8:0]  shift_t_raw;
  logic        [5:0]  shift_w;            // weight shift plus 4
  logic        [5:0]  shift_t;

  always_comb begin
    align_raw = 9'(exponent_it) + 9'({x_shift, 1'b0}) - 9'sd28;
    aligned   = (35'(quadratic) <<< 6) >>> align;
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
      quadratic    <= '0;
      fault        <= 1'b0;
      align        <= '0;
      denominator  <= '0;
      mantissa_q14 <= '0;
      seed         <= '0;
      exponent_d   <= '0;
      shift_w      <= '0;
      shift_t      <= '0;
    end else begin
      if (at[1]) begin
        align <= (align_raw < 0) ? 6'd0 : (align_raw > 9'sd63) ? 6'd63 : 6'(align_raw);
      end
      if (at[4]) begin
        quadratic <= 30'(product[0]) + 30'(product[1]) + 30'(product[2]);
      end
      if (at[5]) begin
        fault <= quadratic[29];
      end
      if (at[5]) begin
        denominator <= 35'(lambda_q16) + (aligned[34] ? 35'd0 : 35'(aligned));
      end
      if (at[6]) begin
        mantissa_q14 <= mantissa;
        seed         <= seed_value;
        exponent_d   <= 6'(leading) - 6'sd16;
      end
      if (at[7]) begin
        shift_w <= (shift_w_raw < 0) ? 6'd4 : (shift_w_raw > 9'sd47) ? 6'd51 : 6'(shift_w_raw + 9'sd4);
        shift_t <= (shift_t_raw < 0) ? 6'd0 : (shift_t_raw > 9'sd63) ? 6'd63 : 6'(shift_t_raw);
      end
    end
  end

  // OPERAND SELECT

  logic [1:0] column;

  assign column = at[1] ? 2'd1 : at[2] ? 2'd2 : 2'd0;

  function automatic int p_index(input int row, input int col);
    int low;
    int high;
    low  = (row < col) ? row : col;
    high = (row < col) ? col : row;
    return (low == 0) ? high : (low == 1) ? high + 2 : 5;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      operand_a[k] = '0;
      operand_b[k] = '0;
    end

    if (at[0] || at[1] || at[2]) begin
      for (int i = 0; i < 3; i++) begin
        operand_a[i] = p_entry[p_index(i, int'(column))][23:8];
        operand_b[i] = 16'(xn[column]);
      end
    end

    if (at[3]) begin
      for (int i = 0; i < 3; i++) begin
        operand_a[i] = h_product[i];
        operand_b[i] = 16'(xn[i]);
      end
    end

    if (at[7]) begin
      operand_a[0] = seed;
      operand_b[0] = {1'b0, mantissa_q14};
      for (int i = 0; i < 3; i++) begin
        operand_a[i + 1] = h[i];
        operand_b[i + 1] = seed;
      end
    end

    if (at[8]) begin
      for (int i = 0; i < 3; i++) begin
        operand_a[i + 1] = g0h_product[i];
        operand_b[i + 1] = residual;
      end
    end

    if (at[9]) begin
      for (int i = 0; i < 3; i++) begin
        operand_a[i] = gh_product[i];
        operand_b[i] = minus_error;
      end
      operand_a[3] = gh_product[0];
      operand_b[3] = hl[0];
    end

    if (at[10]) begin
      operand_a[0] = gh[1];
      operand_b[0] = hl[1];
      operand_a[1] = gh[2];
      operand_b[1] = hl[2];
      operand_a[2] = gh[0];
      operand_b[2] = hl[1];
      operand_a[3] = gh[0];
      operand_b[3] = hl[2];
    end

    if (at[11]) begin
      operand_a[0] = gh[1];
      operand_b[0] = hl[2];
    end
  end

  // PRODUCT ALIGNMENT

  logic signed [35:0] term [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      term[k] = (36'(product[k]) <<< 4) >>> ((at[10] && k < 3) ? shift_w : shift_t);
    end
  end

  // WEIGHT UPDATE

  logic signed [17:0] delta [3];
  logic signed [15:0] weight [3];
  logic signed [18:0] weight_sum [3];
  logic signed [15:0] weight_new [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        delta[i] <= '0;
      end
    end else if (at[10]) begin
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

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      weight[i]     = weights[16 * i +: 16];
      weight_sum[i] = 19'(weight[i]) + 19'(delta[i]);
      weight_new[i] = saturate_16(32'(weight_sum[i]));
    end
  end

  assign w_we  = at[11];
  assign w_new = {weight_new[2], weight_new[1], weight_new[0]};

  // P UPDATE

  function automatic logic signed [25:0] over_lambda_p(input logic signed [23:0] value,
                                                       input logic [2:0] shift);
    return 26'(value) + 26'(value >>> shift) + 26'(value >>> {shift, 1'b0});
  endfunction

  logic signed [23:0] scale_in;
  logic signed [25:0] scale_out;
  logic [2:0]         scale_index;

  assign scale_index = 3'(step - 4'd1);
  assign scale_in    = p_entry[(scale_index < 3'd6) ? scale_index : 3'd0];
  assign scale_out   = over_lambda_p(scale_in, shift_l);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pinit_held <= RLS_PINIT_RESET;
      pre[0] <= 26'(RLS_PINIT_RESET);
      pre[1] <= '0;
      pre[2] <= '0;
      pre[3] <= 26'(RLS_PINIT_RESET);
      pre[4] <= '0;
      pre[5] <= 26'(RLS_PINIT_RESET);
    end else if (restart) begin
      pinit_held <= pinit;
      pre[0] <= 26'(pinit);
      pre[1] <= '0;
      pre[2] <= '0;
      pre[3] <= 26'(pinit);
      pre[4] <= '0;
      pre[5] <= 26'(pinit);
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (running && step == 4'(i + 1)) begin
          pre[i] <= scale_out;
        end
      end
      if (at[10]) begin
        pre[0] <= pre[0] - term[3][25:0];
      end
      if (at[11]) begin
        pre[3] <= pre[3] - term[0][25:0];
        pre[5] <= pre[5] - term[1][25:0];
        pre[1] <= pre[1] - term[2][25:0];
        pre[2] <= pre[2] - term[3][25:0];
      end
      if (at[12]) begin
        pre[4] <= pre[4] - term[0][25:0];
      end

      // A P that has lost positive definiteness is restarted, and the weights are kept.
      if (at[12] && fault) begin
        pre[0] <= 26'(pinit_held);
        pre[1] <= '0;
        pre[2] <= '0;
        pre[3] <= 26'(pinit_held);
        pre[4] <= '0;
        pre[5] <= 26'(pinit_held);
      end
    end
  end

endmodule
