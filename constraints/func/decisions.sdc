# DECISION OUTPUTS
# The board captures on the rising edge of dec_clk at the pins, with 6.0 ns
# of setup and 1.0 ns of hold.
set_output_delay -clock dec_clk -max 6.0 [get_ports {dec_data* dec_valid}]
set_output_delay -clock dec_clk -min -1.0 [get_ports {dec_data* dec_valid}]

# BOARD LOAD
set_load 10.0 [get_ports {dec_data* dec_valid dec_clk}]
