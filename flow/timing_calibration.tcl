source flow/common.tcl

# Endpoint slack of the flow's own timing on a routed stage, setup and
# hold at each corner, with the parasitics that routed repair uses
load_stage $::env(CALIBRATION_STAGE)
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(CALIBRATION_SDC)
set_propagated_clock [all_clocks]
set_corner_rc
keep_pad_nets
extract_corner_parasitics

set window 2.0
set file [open $::env(CALIBRATION_OUT) w]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    set worst [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$worst + $window}]]
    foreach path $paths {
      puts $file [join [list $corner $check [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]] \t]
    }
    puts [format "%s %s: worst %.3f ns, %d endpoints within %.1f ns" $corner $check $worst [llength $paths] $window]
  }
}
close $file
