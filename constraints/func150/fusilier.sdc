set mode_dir [file join [file dirname [info script]] .. func]

# 150 MBd BIN
# The fast bin has the same constraints as the 133.33 MBd bin at shorter
# periods. The core and converter clocks keep their ratio of 4:3, spi_sclk
# keeps its speed, and the port budgets are those of the other bin.
set core_period 6.666
set adc_period 8.888

source $mode_dir/clocks.sdc
source $mode_dir/test.sdc
source $mode_dir/converter.sdc
source $mode_dir/decisions.sdc
source $mode_dir/spi.sdc
source $mode_dir/irq.sdc
source $mode_dir/crossings.sdc

# BOARD DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
