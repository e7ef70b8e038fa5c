source flow/common.tcl

load_stage 5_2_route
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
keep_pad_nets

# TIMING ON THE ROUTED WIRES
extract_corner_parasitics
set before [corner_slacks]
puts "routed and extracted\n$before"
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/6_1_eco_limits_before.rpt

# MARGINS
# Limits first, then setup, then hold, and limits again on the hold
# buffers, one of which had driven an SRAM data input from 190 um away
# (run S6). Each margin is the largest residual of this session's slack
# over sign-off's on the endpoints within 1 ns of the worst, at the corner
# that binds, plus the largest cost of the fill on those endpoints, both
# measured on release 1.4's routed layout (run F4): setup in func150 at the
# slow corner 0.11 + 0.15 ns, hold at the fast corner 0.06 + 0.03 ns, and
# the margins stand a little above those sums. The other corner of each
# check stands more than 1.1 ns (setup) and 0.2 ns (hold) above the binding
# one. The last step of setup repair may change clock cells, so it is left
# out and the tree stays as built.
set setup_margin 0.27
set hold_margin 0.12

# EDITS
# The scan inputs, lone launch registers, late gated groups and early
# capture groups of flow/eco_edits.tcl, routed in a round of their own, so
# that the repair below times their nets on routed wires.
source flow/eco_edits.tcl
routed_repair [list eco_scan_inputs [list eco_lone_launch_registers $setup_margin] \
  [list eco_late_gate_groups 0.40] [list eco_early_capture_groups $setup_margin 0.40]]
set edited [corner_slacks]
puts "after the edits\n$edited"

# REPAIR
set_repair_config
routed_repair [list \
  repair_design \
  [list repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $setup_margin] \
  [list repair_timing -hold -hold_margin $hold_margin] \
  repair_design]
set after [corner_slacks]
puts "after repair\n$after"
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/6_1_eco_limits_after.rpt

set checks [route_checks 6_1_eco]
puts $checks
write_report 6_1_eco_summary.rpt "routed and extracted\n$before\nafter the edits\n$edited\nafter repair\n$after\n$checks"

save_stage 6_1_eco
