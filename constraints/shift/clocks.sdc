# SHIFT CLOCK
# In test mode the clock multiplexers put core_clk on the adc_clk, spi_sclk
# and dec_div_clk branches, so this one clock shifts and captures every chain.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
