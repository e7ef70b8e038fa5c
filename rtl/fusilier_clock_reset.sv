// Clock multiplexers, decision clock divider and reset generation.
module fusilier_clock_reset (
  input  logic core_clk_pad,
  input  logic adc_clk_pad,
  input  logic spi_sclk_pad,
  input  logic rst_n_pad,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic cvt_rst,        // CTRL.CVT_RST
  input  logic dp_rst,         // CTRL.DP_RST
  output logic core_clk,
  output logic adc_clk,
  output logic spi_sclk,
  output logic dec_div_clk,
  output logic core_rst_n,
  output logic dp_rst_n,
  output logic adc_rst_n,
  output logic cvt_rst_n,
  output logic dec_rst_n,
  output logic spi_rst_n
);

  // CLOCKS
  assign core_clk = core_clk_pad;

  fusilier_clock_mux u_adc_clock_mux (
    .clk_func (adc_clk_pad),
    .clk_test (core_clk_pad),
    .select   (test_mode),
    .clk_out  (adc_clk)
  );

  fusilier_clock_mux u_spi_clock_mux (
    .clk_func (spi_sclk_pad),
    .clk_test (core_clk_pad),
    .select   (test_mode),
    .clk_out  (spi_sclk)
  );

  logic dec_div_clk_func;

  fusilier_clock_divider u_dec_clock_divider (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .clk_div (dec_div_clk_func)
  );

  fusilier_clock_mux u_dec_clock_mux (
    .clk_func (dec_div_clk_func),
    .clk_test (core_clk_pad),
    .select   (test_mode),
    .clk_out  (dec_div_clk)
  );

  // CHIP RESET, CORE DOMAIN
  fusilier_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // REGISTER RESETS, CORE DOMAIN
  // The register bits are retimed once more so that a reset asserted by
  // them leaves its own flop. Scan shifts the register bits, so test mode
  // takes both resets from the pad through kit multiplexers.
  logic dp_rst_n_reg;
  logic cvt_rst_n_reg;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_rst_n_reg  <= 1'b0;
      cvt_rst_n_reg <= 1'b0;
    end else begin
      dp_rst_n_reg  <= !dp_rst;
      cvt_rst_n_reg <= !cvt_rst;
    end
  end

  fusilier_clock_mux u_dp_bypass_mux (
    .clk_func (dp_rst_n_reg),
    .clk_test (rst_n_pad),
    .select   (test_mode),
    .clk_out  (dp_rst_n)
  );

  fusilier_clock_mux u_cvt_bypass_mux (
    .clk_func (cvt_rst_n_reg),
    .clk_test (rst_n_pad),
    .select   (test_mode),
    .clk_out  (cvt_rst_n)
  );

  // CONVERTER DOMAIN
  logic adc_rst_n_async;

  assign adc_rst_n_async = rst_n_pad && (test_mode || !cvt_rst);

  fusilier_reset_sync u_adc_reset_sync (
    .clk       (adc_clk),
    .rst_n     (adc_rst_n_async),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // DECISION DOMAIN
  // The launch registers drive the decision pins and take the chip reset
  // alone. A datapath reset reaches the pins through the pair registers
  // behind them, on a launch edge, so that the pins never change inside the
  // board's setup window. The synchronizer is cleared from core_rst_n rather
  // than from the pad, because its clock stands still in reset, and a pad
  // that is low from time 0 without an edge would leave it unknown in
  // simulation. It still releases on the same dec_div_clk edge, since the
  // divider starts only once core_rst_n is high.
  fusilier_reset_sync u_dec_reset_sync (
    .clk       (dec_div_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dec_rst_n)
  );

  // SPI
  // The SPI slave has no synchronizer because its clock runs only inside
  // frames. Its release on spi_cs_n falling is timed as recovery.
  logic spi_rst_n_func;

  assign spi_rst_n_func = rst_n_pad && !spi_cs_n;

  fusilier_clock_mux u_spi_bypass_mux (
    .clk_func (spi_rst_n_func),
    .clk_test (rst_n_pad),
    .select   (test_mode),
    .clk_out  (spi_rst_n)
  );

endmodule
