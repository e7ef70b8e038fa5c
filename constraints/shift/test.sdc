# TEST CONTROLS
# Test mode: the clock multiplexers select core_clk, the reset synchronizers
# are bypassed and the output pins carry the chain ends. scan_en stays a
# timed input, so that shift and capture cycles are both checked.
set_case_analysis 1 [get_ports test_mode]

# The tester drives inputs 5 to 10 ns after the rising edge of core_clk and
# strobes outputs 10 ns before the next one.
set_input_delay -clock core_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 5.0 [get_ports scan_en]
