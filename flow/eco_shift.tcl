source flow/common.tcl

# Hold in shift mode. The func constraints time spi_sclk and core_clk as
# unrelated clocks, but in test mode both run from the core_clk pad, and
# shift paths from the core tree into the SPI tree missed hold by up to
# 0.34 ns at sign-off (run S5).
load_stage 6_1_eco
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
keep_pad_nets

extract_corner_parasitics
set before [corner_slacks]
puts "shift mode, routed and extracted\n$before"

# The hold margin is the func mode's (eco.tcl).
routed_repair {
  {repair_timing -hold -hold_margin 0.12}
  repair_design
}
set after [corner_slacks]
puts "shift mode, after repair\n$after"

set checks [route_checks 6_2_eco_shift]
puts $checks
write_report 6_2_eco_shift_summary.rpt "shift mode, routed and extracted\n$before\nafter repair\n$after\n$checks"

save_stage 6_2_eco_shift
