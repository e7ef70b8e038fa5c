module fusilier_spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime half_period = 25ns;     // 20 MHz
  realtime lead_time   = 25ns;     // cs_n fall to first rising edge
  realtime gap_time    = 200ns;    // cs_n high between frames

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // FRAME
  // A frame with edges < 32 is cut short by raising cs_n after the last edge.
  // With early_release set, cs_n rises while sclk is still high after the
  // last rising edge, which the slave must survive.
  task automatic frame(input logic [31:0] request, output logic [31:0] response,
                       input int edges = 32, input bit early_release = 1'b0);
    response = '0;
    spi_cs_n = 1'b0;
    spi_mosi = request[31];
    #(lead_time);

    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      response[31 - bit_index] = spi_miso;
      spi_sclk = 1'b1;
      if (early_release && bit_index == edges - 1) begin
        #5ns;
        spi_cs_n = 1'b1;
        #(half_period - 5ns);
        spi_sclk = 1'b0;
      end else begin
        #(half_period);
        spi_sclk = 1'b0;
        if (bit_index < 31)
          spi_mosi = request[30 - bit_index];
        #(half_period);
      end
    end

    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(gap_time);
  endtask

endmodule
