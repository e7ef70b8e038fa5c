source flow/common.tcl

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set edits $::env(ECO_EDITS)

# EDITS
# Names in the list are the netlist's; the database keeps the DEF's escapes
# before brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst == "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net == "NULL"} {
    error "no net $name"
  }
  return $net
}

# The spares were kept from repair as dont_touch, which the edit lifts.
proc find_pin {inst_name pin} {
  set inst [find_inst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

set ::changed_nets {}

proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  mark_changed $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [find_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    error "$inst_name $pin is not connected"
  }
  mark_changed $net
  $net setDoNotTouch 0
  $iterm disconnect
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  if {[$iterm getNet] != "NULL"} {
    error "$inst_name $pin is still on [[$iterm getNet] getName]"
  }
  set net [find_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  mark_changed $net
}

set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  lappend places_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental -allow_congestion
source $edits
puts "eco: [llength $::changed_nets] nets change pins: $::changed_nets"

# ROUTE
# Each net whose pins changed is routed again in full, on Metal1 to
# Metal4, so that Via4 and the layers above stay as release 1.2 drew them.
# The other nets keep their wires. The clock layers stay as they were: the
# tree's leaf net keeps to them without Metal5, and narrowing them too had
# the router take up some 10,000 nets again.
foreach name $::changed_nets {
  set net [find_net $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal Metal1-Metal4
global_route -end_incremental -allow_congestion
set drc_report $layout_dir/reports/7_1_spares_drc.rpt
file delete $drc_report
detailed_route -verbose 1 -output_drc $drc_report -skip_antennas

# CELLS UNCHANGED
set places_after {}
foreach inst [$block getInsts] {
  lappend places_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$places_after ne $places_before} {
  error "the ECO added, moved or changed a cell"
}
puts "eco: $cells_before cells, none added, moved or resized"

set checks [route_checks 7_1_spares]
puts $checks
write_report 7_1_spares_summary.rpt "nets that change pins: [llength $::changed_nets]\n[join $::changed_nets \n]\n$checks"
save_stage 7_1_spares

# FINAL VIEWS
# As for release 1.2, the netlist leaves out cells with no logic.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells {bondpad_70x70 fusilier_pad_bridge sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400
  sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $layout_dir/6_final.v
