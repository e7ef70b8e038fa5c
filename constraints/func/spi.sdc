# SPI INPUTS
# spi_cs_n also releases the reset of the SPI slave, so its recovery is
# timed against the first rising edge of spi_sclk in a frame. That edge
# comes at least 25 ns after spi_cs_n falls, half the 50 ns period.
set_input_delay -clock spi_sclk -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -max 25.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# SPI OUTPUT
# spi_miso is launched on a rising edge and sampled by the master on the next one.
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# BOARD LOAD
set_load 10.0 [get_ports spi_miso]
