source flow/common.tcl

# ANTENNA ECO
# Each net that the OpenROAD check of the routed DEF finds over the ratio
# gets a diode beside every gate pin that it names, and is routed again.
load_stage 6_2_eco_shift
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $layout_dir/reports/6_2_antenna_check.rpt
if {![file exists $report]} {
  error "no antenna report $report"
}
set file [open $report]
set text [read $file]
close $file

set pins {}
set nets {}
foreach block_text [lrange [split [string map {"\nNet: " "\x01"} "\n$text"] \x01] 1 end] {
  if {[string first VIOLATED $block_text] < 0} {
    continue
  }
  set name [string map {\\ ""} [lindex [split $block_text] 0]]
  lappend nets $name
  foreach {- pin} [regexp -all -inline {Pin:\s+(\S+)} $block_text] {
    lappend pins [string map {\\ ""} $pin]
  }
}
puts "antenna eco: [llength $nets] nets, [llength $pins] pins"

if {[llength $nets] > 0} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  remove_fillers
  global_route -start_incremental -allow_congestion
  set count 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst == "NULL"} {
      error "no instance for pin $pin"
    }
    set iterm [$inst findITerm [file tail $pin]]
    lassign [$iterm getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode antenna_eco_$count]
    [$cell findITerm A] connect [$iterm getNet]
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    incr count
  }
  global_connect
  detailed_placement
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set drc_report $layout_dir/reports/6_3_antenna_drc.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $drc_report
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  reroute_marked_nets $drc_report
  puts "antenna eco: $count diodes"
}

set checks [route_checks 6_3_antenna]
puts $checks
write_report 6_3_antenna_summary.rpt $checks

save_stage 6_3_antenna
