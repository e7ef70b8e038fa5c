# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# CONVERTER CLOCK
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]

# SPI CLOCK
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# DECISION CLOCKS
# The divided clock is defined on the output of the decision clock
# multiplexer, the first cell after the divider register. A clock on the
# register's own output stops the clock tree builder.
create_generated_clock -name dec_div_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_clock_reset.u_dec_clock_mux.u_cell/X]

# The forwarded clock leaves dec_clk_reg, which samples the inverted divided
# clock on the falling core_clk edge. It therefore rises on the fourth
# core_clk edge, one and a half core periods after the dec_div_clk edge that
# launches the data.
create_generated_clock -name dec_clk -source [get_ports core_clk] -edges {4 6 8} \
  [get_ports dec_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
