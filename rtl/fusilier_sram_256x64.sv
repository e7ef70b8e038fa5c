// Single-port 256x64 SRAM with its BIST port and the enable guard around BIST entry and exit.
module fusilier_sram_256x64 (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,       // valid two cycles after the request

  // BIST PORT
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic        ready
);

  localparam int WIDTH = 64;

  // BIST ENABLE AND GUARD
  logic bist_en;        // drives A_BIST_EN, one cycle behind bist_mode
  logic bist_en_prev;

  always_ff @(posedge clk) begin
    bist_en      <= bist_mode;
    bist_en_prev <= bist_en;
  end

  // Both enables stay low in the cycle before and the cycle after A_BIST_EN
  // changes, as the macro datasheet requires.
  assign ready = (bist_mode == bist_en) && (bist_en == bist_en_prev);

  logic macro_men;
  logic macro_bist_men;

  assign macro_men      = ready && !bist_en && req;
  assign macro_bist_men = ready && bist_en && bist_men;

  // MACRO
  logic [WIDTH-1:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (we),
    .A_REN       (!we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // READ REGISTER
  // The macro output goes straight into this register because its clock to
  // output leaves no time for logic in the same cycle.
  logic [WIDTH-1:0] rdata_reg;

  always_ff @(posedge clk) begin
    rdata_reg <= macro_dout;
  end

  assign rdata = rdata_reg;

  // GUARD CHECK
  guard_around_bist_enable : assert property (
    @(posedge clk) (bist_en != bist_en_prev)
      |-> !macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men)
  );

endmodule
