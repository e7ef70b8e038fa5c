# INTERRUPT
# irq is a level that the host reads without reference to core_clk, and its
# 4 mA pad needs more than one core cycle into the board load. It is bounded
# to two core cycles from the clock pin instead of a port budget.
set_max_delay [expr {2 * $core_period}] -to [get_ports irq]

# BOARD LOAD
set_load 10.0 [get_ports irq]
