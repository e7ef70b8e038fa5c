// Pad ring around the Fusilier-DFE core with 32 node profiles.
module fusilier_chip (
  input  wire [47:0] adc_data,
  input  wire        adc_clk,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [1:0]  dec_data,
  output wire        dec_valid,
  output wire        dec_clk,
  output wire        irq
);

  localparam int NODE_ID_BITS = 5;

`include "fusilier_pad_ring.svh"

endmodule
