# CONVERTER AND CORE
# The Gray write pointer and the buffer words it qualifies cross to
# core_clk. The bound of one core period keeps the skew between pointer bits
# under a sampling interval. Hold has no meaning between asynchronous clocks.
# dec_div_clk, divided from core_clk, is as asynchronous to the other clocks
# as core_clk. Its only paths to and from them are scan links between the
# chains, which shift on core_clk alone in test mode, and they take the same
# bounds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks {core_clk dec_div_clk}]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks {core_clk dec_div_clk}]

# CTRL.CVT_RST asserts the converter-side reset ahead of its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# SPI AND CORE
# The request toggle and the received word cross to core_clk. The word is
# held until the core has taken it, so one core period bounds its skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# spi_cs_n also enters the core through its own synchronizer. Its bound of
# one core period counts from the pin's latest arrival, 25 ns after the
# spi_sclk edge.
set_max_delay [expr {25.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# The response word is held in the core while the next frame shifts it out.
# The scan link from the decision unit's chain takes the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk dec_div_clk}] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks {core_clk dec_div_clk}] -to [get_clocks spi_sclk]

# Bit 31 of the response drives spi_miso straight from the core until the
# first edge of a frame. The word is written at least 165 ns before the
# master samples it (at most 60 ns after the request's 32nd spi_sclk edge,
# or after spi_cs_n rises on a frame without a request, both at least 225 ns
# ahead of that sample), so that path is given one SPI period, less the
# pin's own output budget.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports spi_miso]

# CHIP RESET
# rst_n is asynchronous and released through a synchronizer in each domain,
# so only the spread of its arrival is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
