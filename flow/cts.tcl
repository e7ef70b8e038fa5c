source flow/common.tcl

load_stage 3_2_place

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
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pad_channel 80.0

source flow/clock_gates.tcl

# CORE CLOCK TRUNK
# The trunk leaves the pad eastward along the south channel, clear of the
# west capture region and the spi_sclk multiplexer box, turns at the inner
# corner of the west stack and runs diagonally to the core centre, where the
# tree starts. Its buffers are fixed and kept from the repairs.
set west_inner [$block findInst u_core.u_snapshot_ram0.u_macro]
if {$west_inner == "NULL"} {
  error "no SRAM u_core.u_snapshot_ram0.u_macro"
}
set west_x1 [expr {[[$west_inner getBBox] xMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set turn_x [expr {$west_x1 + 40}]
set turn_y [expr {$core_y0 + $pad_channel + 20}]
set trunk_points [list \
  [list [expr {$core_x0 + $pad_channel + 20}] [expr {$core_y0 + $pad_channel / 2}]] \
  [list $turn_x $turn_y]]
foreach share {0.333 0.667 1.0} {
  lappend trunk_points [list [expr {$turn_x + $share * ($centre_x - $turn_x)}] \
    [expr {$turn_y + $share * ($centre_y - $turn_y)}]]
}

set trunk_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set trunk_buffers {}
set stage 0
foreach point $trunk_points {
  set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell sg13g2_buf_16 -location $point \
    -buffer_name core_clk_trunk_$stage -net_name core_clk_trunk_$stage]
  lappend trunk_buffers $buffer
  set trunk_net [[$buffer findITerm X] getNet]
  incr stage
}

# BRANCHES
# A branch takes clock pins off the centre net and feeds them from an
# earlier stage of the trunk, for loads whose own delay the tree builder
# does not balance.
proc trunk_branch {name pins feed_net location} {
  set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name $name -net_name $name]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed_net
  return $buffer
}

# The core clock gates sit in every unit, each within 50 um of its flops,
# and each gate's own tree adds one to four levels behind it. The gates
# take the clock three trunk stages ahead of the centre, through a tree of
# their own, so that even the groups of 96 flops end near the free tree's
# median; the balance step after the tree delays the small groups. Gates on
# the converter and SPI clocks stay on their clock's tree.
set gate_pins {}
foreach inst [find_master_insts sg13g2_slgcp_1] {
  if {[[$inst findITerm CLK] getNet] == $trunk_net} {
    lappend gate_pins [$inst getName]/CLK
  }
}
set feed_net [[[lindex $trunk_buffers 2] findITerm A] getNet]
set gate_branch [trunk_branch core_clk_gate_branch $gate_pins $feed_net [lindex $trunk_points end]]
lappend trunk_buffers $gate_branch
puts "core_clk gates: [llength $gate_pins], fed ahead of trunk stage 2"

# In test mode the three clock multiplexers pass the core clock to the
# converter, SPI and decision trees. Taken as tree sinks they would start
# those trees at a leaf's arrival, and the converter words behind their
# own gates then ended 1.3 ns after the mean of the shift registers. Their
# core clock inputs take the clock one trunk stage ahead of the centre
# instead.
set mux_pins {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *_clock_mux.u_cell [$inst getName]]} {
    lappend mux_pins [$inst getName]/[[$iterm getMTerm] getName]
  }
}
if {[llength $mux_pins] > 0} {
  set feed_net [[[lindex $trunk_buffers 4] findITerm A] getNet]
  lappend trunk_buffers [trunk_branch core_clk_mux_branch $mux_pins $feed_net [lindex $trunk_points end]]
  puts "clock multiplexer inputs on the core clock: [llength $mux_pins], fed ahead of trunk stage 4"
}

# dec_clk_reg takes the falling edge, which leaves the pad about 0.65 ns
# after the rising one at the slow corner, behind an inverter of its own.
# Fed two stages ahead of the centre, it became the earliest sink (1.82 ns
# against a median of 2.2 in run I13), so the inverter is fed one stage
# ahead of the centre.
set feed_net [[[lindex $trunk_buffers 4] findITerm A] getNet]
set fall_inverters {}
foreach iterm [$trunk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    lappend fall_inverters $inst
    lappend trunk_buffers [trunk_branch core_clk_fall_branch [$inst getName]/A $feed_net \
      [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
  }
}

detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
}
puts "core_clk trunk and branches: [llength $trunk_buffers] buffers, tree from [$trunk_net getName]"

# TREE ROOTS
# Every net that starts a tree is named: the core centre, the outputs of the
# clock gates, of the three clock multiplexers and of the inverter ahead of
# dec_clk_reg. A net left off the list keeps its clock unbuffered.
set tree_nets [list [$trunk_net getName] [[[$gate_branch findITerm X] getNet] getName]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match *_clock_mux.u_cell [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
foreach inst $fall_inverters {
  lappend tree_nets [[[$inst findITerm Y] getNet] getName]
}
puts "tree roots: $tree_nets"

# CLOCK TREE
# Leaves drive 8 pins at most, which is the fanout limit of the kit's
# Liberty. The tree is built from buffers and inverters of drive 4 and up:
# with the weak ones allowed, buf_1 and inv_1 stages in the upper levels
# put an SRAM clock pin 0.73 ns after the earliest sink once extracted. A
# leaf cluster spans 100 um at most, so that the capture registers spread
# along a pad channel keep their clock slew under 150 ps. CTS_ARGS adds the
# tree builder's own options: the tree must be bounded in skew and kept
# from ending late to spare hold buffers, or the slow-corner skew reaches
# 0.7 ns against the limit of 0.6 ns.
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
puts "tree builder options: $cts_args"
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -buf_list $tree_cells {*}$cts_args
report_cts

# The trunk and branch nets are clock nets as well, and take the routing
# rule that the tree gave its root.
set root_rule [$trunk_net getNonDefaultRule]
foreach buffer $trunk_buffers {
  foreach pin {A X} {
    set net [[$buffer findITerm $pin] getNet]
    $net setSigType CLOCK
    if {$root_rule != "NULL" && $net != $trunk_net} {
      $net setNonDefaultRule $root_rule
    }
  }
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so that constraints that follow
# the clock arrival see the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
estimate_parasitics -placement

# Worst and total slack of each corner, in ns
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

set reports $layout_dir/reports
puts "before repair\n[corner_slacks]"

# REPAIR
# Setup keeps the placement's margin in hand (place.tcl).
set_repair_config
repair_timing -setup -skip_pin_swap {*}$::env(PLACE_REPAIR_ARGS) -setup_margin $::env(PLACE_SETUP_MARGIN)
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/4_1_cts_area.rpt
set slacks [corner_slacks]
puts "after repair\n$slacks"
set file [open $reports/4_1_cts_slack.rpt w]
puts $file $slacks
close $file
report_design_area

save_stage 4_1_cts
