# CONVERTER BUS
set_input_delay -clock adc_clk -max 4.5 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 1.0 [get_ports adc_data*]
