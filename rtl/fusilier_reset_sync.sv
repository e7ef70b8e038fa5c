// Reset synchronizer with asynchronous assertion and two-stage release.
module fusilier_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  // The bypass is one kit multiplexer. Built from gates it gains a consensus
  // term through which rst_n reaches the reset pins in func as well.
  fusilier_clock_mux u_bypass_mux (
    .clk_func (stage2),
    .clk_test (rst_n),
    .select   (test_mode),
    .clk_out  (rst_n_out)
  );

endmodule
