# INPUTS
# adc_data[3:0] carry the chain inputs. The functional clock pins reach only
# the unused inputs of the clock multiplexers in this mode.
set_input_delay -clock core_clk -max 10.0 [get_ports {adc_data* adc_clk spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -min 5.0 [get_ports {adc_data* adc_clk spi_sclk spi_cs_n spi_mosi rst_n}]

# OUTPUTS
# dec_data, dec_valid and irq carry the chain outputs.
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# BOARD LOAD
set_load 10.0 [all_outputs]
