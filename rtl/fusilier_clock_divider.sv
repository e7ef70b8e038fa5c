// Divide-by-2 clock register.
module fusilier_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  logic div_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_reg <= 1'b0;
    end else begin
      div_reg <= ~div_reg;
    end
  end

  assign clk_div = div_reg;

endmodule
