source flow/common.tcl

load_stage 5_1_grt
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
read_guides $layout_dir/5_1_grt.guide

# ANTENNAS ON GLOBAL ROUTES
# Diodes go in while the rows still have room; the detailed router cures
# what is left with bridges on upper layers.
set reports $layout_dir/reports
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
puts "antenna diodes added on global routes: [llength $diodes]"
check_placement -verbose

# FILL CELLS
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) next
# to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
  -output_drc $reports/5_2_route_drc.rpt
# ANTENNAS ON ROUTED WIRES
# The guides differ in places from the routes that global route builds from
# them, so the repair above can miss nets that detailed routing then lays
# long on Metal4 and Metal5 (199 nets over the ratio in run R6). Diodes go
# in beside the gates that check_antennas finds on the routed wires, and
# the router goes on from its own wires.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
  puts "antenna diodes added on routed wires: [llength $diodes]"
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $reports/5_2_route_drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# MARKERS LEFT
# A marker that the router's repair passes leave in place (two neighbouring
# SRAM pins in run R6) goes once its nets are routed again from the guides.
for {set round 1} {$round <= 2} {incr round} {
  set nets {}
  if {[file exists $reports/5_2_route_drc.rpt]} {
    set file [open $reports/5_2_route_drc.rpt]
    set text [read $file]
    close $file
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      set name [string map {\\ ""} $name]
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  puts "marker round $round: [llength $nets] nets"
  if {[llength $nets] == 0} {
    break
  }
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "marker on net $name, which is not a signal net"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $reports/5_2_route_drc.rpt
}

set checks [route_checks 5_2_route]
puts $checks
write_report 5_2_route_summary.rpt $checks

save_stage 5_2_route
