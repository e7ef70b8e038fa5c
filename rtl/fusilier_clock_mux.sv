// Clock multiplexer as one kit cell, so that the flow can find it.
module fusilier_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,     // 1 selects clk_test
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
