// Signed 16 x 16 multiplier of the RLS engine, with registered product.
module fusilier_rls_multiplier #(
  parameter bit ACCUMULATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               accumulate,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  logic signed [31:0] sum;

  always_comb begin
    sum = a * b;
    if (ACCUMULATE && accumulate) begin
      sum = sum + product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (enable) begin
      product <= sum;
    end
  end

endmodule
