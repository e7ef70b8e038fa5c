source flow/common.tcl

load_stage 5_2_route
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
keep_pad_nets

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set before [corner_slacks]
puts "routed and extracted\n$before"
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/6_1_eco_limits_before.rpt

# REPAIR
# Limits first, then setup, then hold, and limits again on the hold
# buffers, one of which had driven an SRAM data input from 190 um away
# (run S6). The hold margin covers the
# fast-corner difference between this session, which holds both corners,
# and sign-off, which times one corner at a time.
# Setup is repaired to a wide margin, because this session saw the register
# file's read path 0.59 ns better than sign-off did: 0.18 ns of clock
# reconvergence credit through the pad's bond stack in the common clock path,
# and lower wire loads. The last step of setup repair may change clock cells,
# so it is left out and the tree stays as built.
set setup_margin 0.7
routed_repair [list \
  repair_design \
  [list repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $setup_margin] \
  {repair_timing -hold -hold_margin 0.05} \
  repair_design]
set after [corner_slacks]
puts "after repair\n$after"
report_check_types -max_slew -max_capacitance -violators > $layout_dir/reports/6_1_eco_limits_after.rpt

set checks [route_checks 6_1_eco]
puts $checks
write_report 6_1_eco_summary.rpt "routed and extracted\n$before\nafter repair\n$after\n$checks"

save_stage 6_1_eco
