// Operand registers and multiplier input selection of the RLS engine.
module fusilier_rls_operands (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               launch_1,
  input  logic               launch_2,
  input  logic        [13:0] stage,
  input  logic        [2:0]  x_select,
  input  logic        [2:0]  h_select,
  input  logic        [2:0]  gh_select,
  input  logic signed [23:0] p_entry [6],   // 00, 01, 02, 11, 12, 22
  input  logic signed [11:0] xn [3],
  input  logic signed [31:0] product [3],
  input  logic        [15:0] seed,
  input  logic        [14:0] mantissa,
  input  logic signed [15:0] minus_error,
  input  logic        [2:0]  shift_l,
  output logic signed [15:0] operand_a [3],
  output logic signed [15:0] operand_b [3]
);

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

  function automatic int p_index(input int row, input int col);
    int low;
    int high;
    low  = (row < col) ? row : col;
    high = (row < col) ? col : row;
    return (low == 0) ? high : (low == 1) ? high + 2 : 5;
  endfunction

  function automatic logic [15:0] pick(input logic select, input logic [15:0] value);
    return {16{select}} & value;
  endfunction

  // PRODUCT SLICES
  // Row i of P x is summed around the ring and ends in the product of
  // multiplier i + 2, so multiplier k finds its own h in its predecessor.
  logic signed [15:0] h_slice [3];
  logic signed [15:0] g0h_slice [3];
  logic signed [15:0] gh_slice [3];
  logic signed [15:0] residual;           // 2 - mD g0, Q1.14

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      h_slice[k]   = saturate_16(product[(k + 2) % 3] >>> 12);
      g0h_slice[k] = product[k][30:15];
      gh_slice[k]  = saturate_16(product[k] >>> 14);
    end
    residual = {1'b0, ~product[2][29:15]};
  end

  // OPERAND REGISTERS
  // a_held takes the P entries of h, then h, g0 h and g h. b_held takes the
  // seed, u, -e and h / lambda. Multiplier k takes column k of P against xn_k.
  logic signed [15:0] a_held [3];
  logic signed [15:0] b_held [3];
  logic signed [15:0] hl [3];
  logic signed [15:0] a_next [3];
  logic signed [15:0] b_next [3];
  logic        [2:0]  a_load;
  logic        [2:0]  b_load;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      a_next[k] = pick(launch_1, p_entry[p_index(k, k)][23:8])
                 | pick(launch_2, p_entry[p_index((k + 2) % 3, k)][23:8])
                 | pick(stage[0], p_entry[p_index((k + 1) % 3, k)][23:8])
                 | pick(stage[2], h_slice[k])
                 | pick(stage[7], (k == 2) ? residual : g0h_slice[k])
                 | pick(stage[9], gh_slice[k])
                 | pick(stage[10] && k > 0, a_held[(k + 2) % 3]);
      b_next[k] = pick(stage[5], seed)
                 | pick(stage[7] && k < 2, residual)
                 | pick(stage[8], minus_error)
                 | pick(stage[9], hl[k])
                 | pick(stage[10] && k == 0, hl[2]);
      a_load[k] = launch_1 | launch_2 | stage[0] | stage[2] | stage[7] | stage[9] | (stage[10] && k > 0);
      b_load[k] = stage[5] | (stage[7] && k < 2) | stage[8] | stage[9] | (stage[10] && k == 0);
    end
  end

  // H / LAMBDA
  logic signed [15:0] hl_source;
  logic signed [15:0] hl_next;

  assign hl_source = pick(stage[3], a_held[0]) | pick(stage[4], a_held[1]) | pick(stage[5], a_held[2]);
  assign hl_next   = over_lambda_16(hl_source, shift_l);

  for (genvar k = 0; k < 3; k++) begin : g_operand
    logic               a_clk;
    logic               b_clk;
    logic               hl_clk;
    logic signed [15:0] a_value;
    logic signed [15:0] b_value;
    logic signed [15:0] hl_value;

    fusilier_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_load[k]),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    fusilier_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_load[k]),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    fusilier_clock_gate u_hl_gate (
      .clk         (clk),
      .enable      (stage[3 + k]),
      .test_enable (scan_en),
      .gated_clk   (hl_clk)
    );

    always_ff @(posedge a_clk or negedge rst_n) begin
      if (!rst_n) begin
        a_value <= '0;
      end else begin
        a_value <= a_next[k];
      end
    end

    always_ff @(posedge b_clk or negedge rst_n) begin
      if (!rst_n) begin
        b_value <= '0;
      end else begin
        b_value <= b_next[k];
      end
    end

    always_ff @(posedge hl_clk or negedge rst_n) begin
      if (!rst_n) begin
        hl_value <= '0;
      end else begin
        hl_value <= hl_next;
      end
    end

    assign a_held[k] = a_value;
    assign b_held[k] = b_value;
    assign hl[k]     = hl_value;
  end

  // MULTIPLIER INPUTS
  // At most four sources per input, each selected by a register of the
  // sequencer, so that no select is decoded in the cycle of use.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (h_select[k]) begin
        operand_a[k] = h_slice[k];
      end else if (gh_select[k]) begin
        operand_a[k] = gh_slice[k];
      end else if (stage[6] && k == 2) begin
        operand_a[k] = {1'b0, mantissa};
      end else begin
        operand_a[k] = a_held[k];
      end

      if (x_select[k]) begin
        operand_b[k] = 16'(xn[k]);
      end else if (stage[8] && k == 2) begin
        operand_b[k] = g0h_slice[2];
      end else begin
        operand_b[k] = b_held[k];
      end
    end
  end

endmodule
