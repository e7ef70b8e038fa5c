// Signed 16 x 16 multiplier of the RLS engine, with a gated product register.
module fusilier_rls_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               accumulate,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic signed [31:0] addend,       // product of the previous multiplier in the ring
  output logic signed [31:0] product
);

  logic signed [31:0] sum;
  logic               product_clk;

  always_comb begin
    sum = a * b;
    if (accumulate) begin
      sum = sum + addend;
    end
  end

  fusilier_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum;
    end
  end

endmodule
