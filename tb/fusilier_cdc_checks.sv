module fusilier_cdc_checks (
  input logic core_clk,
  input logic rst_n,
  input logic test_mode,
  input logic spi_sclk,
  input logic spi_cs_n
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_MIN      = 100ns;
  localparam realtime FRAME_GAP_MIN  = 200ns;
  localparam realtime FRAME_LEAD_MIN = 25ns;

  int      failures;
  realtime reset_fall;
  realtime reset_rise;
  realtime frame_start;
  realtime frame_end;
  bit      frame_cut;
  bit      first_edge_seen;

  initial begin
    failures           = 0;
    reset_fall         = -1;
    reset_rise         = -1;
    frame_start        = -1;
    frame_end          = -1;
    frame_cut          = 1'b0;
    first_edge_seen    = 1'b0;
  end

  task automatic fail(input string name, input string message);
    failures++;
    if (failures <= 8)
      $display("CHECK FAIL [cdc] %0t: %s: %s", $realtime, name, message);
  endtask

  // CHIP RESET
  always @(negedge rst_n) begin
    reset_fall = $realtime;
    if (!spi_cs_n)
      frame_cut = 1'b1;
  end

  always @(posedge rst_n) begin
    reset_rise = $realtime;
    if (reset_fall >= 0 && $realtime - reset_fall < RESET_MIN)
      fail("rst_n_length", $sformatf("rst_n low for %0.1f ns", ($realtime - reset_fall) / 1ns));
  end

  // SPI FRAMES
  always @(negedge spi_cs_n) begin
    frame_start     = $realtime;
    frame_cut       = !rst_n;
    first_edge_seen = 1'b0;
    if (frame_end >= 0 && $realtime - frame_end < FRAME_GAP_MIN)
      fail("cs_n_gap", $sformatf("spi_cs_n high for %0.1f ns between frames", ($realtime - frame_end) / 1ns));
  end

  always @(posedge spi_cs_n)
    if (frame_start >= 0)
      frame_end = $realtime;

  // The SPI slave leaves reset on the fall of spi_cs_n or the rise of rst_n,
  // and the first rising spi_sclk edge must come 25 ns later at least. A
  // frame that starts or is cut while rst_n is low is not judged against
  // that reset, because the directed reset tests place such frames.
  always @(posedge spi_sclk) begin
    if (!test_mode && !spi_cs_n) begin
      if (!first_edge_seen && $realtime - frame_start < FRAME_LEAD_MIN)
        fail("sclk_after_cs_n", $sformatf("first spi_sclk rise %0.1f ns after spi_cs_n fell",
                                          ($realtime - frame_start) / 1ns));
      if (!frame_cut && (!rst_n || $realtime - reset_rise < FRAME_LEAD_MIN))
        fail("sclk_in_reset_release", $sformatf("spi_sclk rises %0.1f ns after rst_n rose",
                                                ($realtime - reset_rise) / 1ns));
    end
    first_edge_seen = 1'b1;
  end

endmodule
