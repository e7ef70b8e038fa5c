set mode_dir [file dirname [info script]]

# 133.33 MBd BIN
# The clock files of this folder take their periods from these two figures,
# and so do the bounds of the crossings and of irq.
set core_period 7.5
set adc_period 10.0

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
