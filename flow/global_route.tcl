source flow/common.tcl

load_stage 4_1_cts

# CORNERS
define_corners slow fast
foreach {corner stdcell io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$io.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram.lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# LAYERS
# Signals run on Metal2 to Metal5 and reach the cell pins on Metal1. With
# 65% of Metal2 kept back, as is usual here, the vertical layers overflowed
# over the RLS engine while the horizontal ones stayed under a quarter full.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_layer_adjustments

# GLOBAL ROUTE
# A route with overflow is kept, so that its congestion report can be read.
set reports $layout_dir/reports
file delete $reports/5_1_grt_congestion.rpt
global_route -guide_file $layout_dir/5_1_grt.guide \
  -congestion_report_file $reports/5_1_grt_congestion.rpt \
  -allow_congestion -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing

proc corner_slacks {} {
  set lines [list [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    lappend lines [format "%-6s %10.3f %10.2f %10.3f %10.2f" $corner {*}$figures]
  }
  return [join $lines \n]
}

puts "after global route\n[corner_slacks]"

# HOLD REPAIR
# The route's wires take most of the hold margin that the tree stage left
# at the SRAM inputs, so hold is repaired again on them and the moved nets
# are routed anew.
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -allow_congestion

# The setup repair that follows hold repair can remove buffers with their
# nets, so the guides of the first route are written again from the updated
# routes, or detailed routing meets guides of nets that are gone.
write_guides $layout_dir/5_1_grt.guide
check_placement -verbose
estimate_parasitics -global_routing

set slacks [corner_slacks]
puts "after hold repair\n$slacks"

# OVERFLOW
# The congestion report lists each gcell edge over its adjusted capacity.
if {[file exists $reports/5_1_grt_congestion.rpt]} {
  set edges 0
  set tracks 0
  set file [open $reports/5_1_grt_congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {congestion:([0-9]+)} $line - over]} {
      incr edges
      incr tracks $over
    }
  }
  close $file
  set overflow "overflow: $tracks tracks on $edges gcell edges"
} else {
  set overflow "overflow: no congestion report written"
}
puts $overflow

set file [open $reports/5_1_grt_slack.rpt w]
puts $file $slacks
puts $file $overflow
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $reports/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  >> $reports/5_1_grt_paths.rpt

save_stage 5_1_grt
