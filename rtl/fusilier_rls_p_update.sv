// P divided by lambda, product alignment and subtraction of the RLS engine.
module fusilier_rls_p_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic        [13:0] stage,
  input  logic signed [23:0] p_entry [6],   // 00, 01, 02, 11, 12, 22
  input  logic        [2:0]  shift_l,
  input  logic        [5:0]  shift_w,       // weight shift plus 4
  input  logic        [5:0]  shift_t,
  input  logic signed [31:0] product [3],
  output logic signed [25:0] pre [6],
  output logic signed [35:0] term [3]
);

  function automatic logic signed [25:0] over_lambda_p(input logic signed [23:0] value,
                                                       input logic [2:0] shift);
    return 26'(value) + 26'(value >>> shift) + 26'(value >>> {shift, 1'b0});
  endfunction

  // PRODUCT ALIGNMENT
  // The weight products of cycle 9 arrive in cycle 10, the P terms in 11 and 12.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      term[k] = (36'(product[k]) <<< 4) >>> (stage[10] ? shift_w : shift_t);
    end
  end

  // P / LAMBDA
  logic signed [23:0] scale_in;
  logic signed [25:0] scale_out;

  always_comb begin
    scale_in = '0;
    for (int i = 0; i < 6; i++) begin
      scale_in = scale_in | ({24{stage[i + 1]}} & p_entry[i]);
    end
    scale_out = over_lambda_p(scale_in, shift_l);
  end

  // SUBTRACTION
  // Each multiplier feeds one subtractor: its diagonal term in cycle 11 and
  // an off-diagonal one in cycle 12.
  localparam int DIAGONAL [3] = '{0, 3, 5};
  localparam int OFF_DIAGONAL [3] = '{2, 1, 4};

  logic signed [25:0] difference [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      difference[k] = (stage[11] ? pre[DIAGONAL[k]] : pre[OFF_DIAGONAL[k]]) - term[k][25:0];
    end
  end

  localparam int SOURCE [6] = '{0, 1, 0, 1, 2, 2};
  localparam int SUBTRACT_STAGE [6] = '{11, 12, 12, 11, 12, 11};

  for (genvar i = 0; i < 6; i++) begin : g_entry
    logic               pre_clk;
    logic signed [25:0] value;

    fusilier_clock_gate u_pre_gate (
      .clk         (clk),
      .enable      (stage[i + 1] | stage[SUBTRACT_STAGE[i]]),
      .test_enable (scan_en),
      .gated_clk   (pre_clk)
    );

    always_ff @(posedge pre_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (stage[i + 1]) begin
        value <= scale_out;
      end else begin
        value <= difference[SOURCE[i]];
      end
    end

    assign pre[i] = value;
  end

endmodule
