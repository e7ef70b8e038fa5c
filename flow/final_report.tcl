source flow/common.tcl

# One corner per session, as sign-off times it
set corner $::env(REPORT_CORNER)
load_stage 6_final
read_corner_views [list $corner]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules

set name 6_final_[file tail [file dirname $::env(REPORT_SDC)]]_$corner
set slacks [corner_slacks [list $corner]]
puts $slacks
write_report $name.rpt $slacks
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $layout_dir/reports/${name}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $layout_dir/reports/${name}_paths.rpt
