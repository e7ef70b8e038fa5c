# TEST CONTROLS
# Functional mode: the clock multiplexers pass the functional clocks and
# the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: the scan flops and clock gates are in their normal path.
set_case_analysis 0 [get_ports scan_en]
