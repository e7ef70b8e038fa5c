set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sram_masters $::env(SRAM_MASTERS)

proc read_physical_views {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  read_lef $::env(PAD_BRIDGE_LEF)
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# Slow corner only, which is the corner that the placed timing is judged at
proc read_timing_views {} {
  global platform_dir sram_dir sram_masters
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
}

proc load_stage {name} {
  global layout_dir
  read_db $layout_dir/$name.odb
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

# Half of Metal2 and Metal3 is kept back for pin access and vias, which
# detailed routing needs most on those layers, and 15% of the upper layers.
# Placement takes the same figures as global route, to judge congestion alike.
# Metal2 and Metal3 keep 40% back for pin access. At 50% the 2,240 um
# outline overflowed the kept capacity on 20 to 50 edges, all with free
# tracks, and the routed layouts so far used none of that reserve up.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

proc find_master_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Both corners in one session, for routing and repair. Sign-off times one
# corner at a time, so the final reports are written a corner per session.
proc read_corner_views {{corners {slow fast}}} {
  global platform_dir sram_dir sram_masters
  set names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $names $corner] stdcell io sram
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$io.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram.lib
    }
  }
}

# Worst and total slack of each corner, in ns
proc corner_slacks {{corners {slow fast}}} {
  set lines [list [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]]
  foreach corner $corners {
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

proc write_report {name text} {
  global layout_dir
  set file [open $layout_dir/reports/$name w]
  puts $file $text
  close $file
}

# Nets on the pads' pins stay as they are: repair cannot place a cell
# beside a pad, which lies outside the rows.
proc keep_pad_nets {} {
  foreach inst [find_master_insts sg13g2_IOPad*] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set_dont_touch [$net getName]
      }
    }
  }
}

# PARASITICS BY CORNER
# Sign-off extracts with the platform's rules and takes every capacitance
# 1.12 times at the slow corner and 0.88 times at the fast one (max and min
# RC). The flow does the same, in its estimates as in its extraction, so
# that routed repair sees the wire loads that sign-off will.
set corner_capacitance {slow 1.12 fast 0.88}

proc set_corner_rc {} {
  global platform_dir corner_capacitance
  source $platform_dir/setRC.tcl
  set file [open $platform_dir/setRC.tcl]
  set settings [read $file]
  close $file
  foreach line [split $settings \n] {
    if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -\w+) -resistance (\S+) -capacitance (\S+)} $line \
          all command resistance capacitance]} {
      dict for {corner scale} $corner_capacitance {
        {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
  }
}

# The nets from the bond pads to the pad cells carry no wire, and sign-off
# gives them none. The router's extractor counts the bond pad's pin stack
# on each as 1.6 pF, which slowed the core_clk pad by 2.4 ns at the slow
# corner and tripled the clock reconvergence credit through it in the
# common clock path. Those nets are left out of the corners' parasitics.
proc extract_corner_parasitics {} {
  global platform_dir layout_dir corner_capacitance
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  set raw $layout_dir/extracted.spef
  write_spef $raw

  set pad_nets {}
  foreach inst [find_master_insts bondpad_70x70] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pad_nets [$net getName]
      }
    }
  }
  set file [open $raw]
  set lines [split [read $file] \n]
  close $file
  set dropped_index {}
  set in_map 0
  foreach line $lines {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line all index name]} {
      if {[lsearch -exact $pad_nets [string map {\\ {}} $name]] >= 0} {
        dict set dropped_index $index 1
      }
    } elseif {[string match {\*D_NET *} $line]} {
      break
    }
  }
  if {[dict size $dropped_index] != [llength $pad_nets]} {
    error "found [dict size $dropped_index] of [llength $pad_nets] bond pad nets in $raw"
  }

  set kept {}
  set skipping 0
  set units 0
  foreach line $lines {
    if {[regexp {^\*D_NET (\S+) } $line all index] && [dict exists $dropped_index $index]} {
      set skipping 1
    }
    if {!$skipping} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT @SCALE@ PF"
        incr units
      }
      lappend kept $line
    } elseif {$line eq "*END"} {
      set skipping 0
    }
  }
  if {$units != 1} {
    error "$raw has no '*C_UNIT 1 PF' line"
  }
  set kept [join $kept \n]
  dict for {corner scale} $corner_capacitance {
    set spef $layout_dir/extracted_$corner.spef
    set file [open $spef w]
    puts $file [string map [list @SCALE@ $scale] $kept]
    close $file
    read_spef -corner $corner $spef
  }
  puts "parasitics: [dict size $dropped_index] bond pad nets left out, capacitance scaled by corner ($corner_capacitance)"
}

# One round of repair on the routed database: fill comes out, the edits
# are routed again incrementally, and fill goes back.
# Settings of the router's repair, which the tool's make include gives
proc set_repair_config {} {
  if {[info exists ::env(REPAIR_OPT_CONFIG)] && $::env(REPAIR_OPT_CONFIG) ne ""} {
    set_opt_config {*}$::env(REPAIR_OPT_CONFIG)
  }
}

proc routed_repair {steps} {
  global layout_dir
  remove_fillers
  global_route -start_incremental -allow_congestion
  foreach step $steps {
    {*}$step
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  set drc_report $layout_dir/reports/routed_repair_drc.rpt
  file delete $drc_report
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $drc_report
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  repair_routed_antennas $drc_report
  reroute_marked_nets $drc_report
  extract_corner_parasitics
}

# ANTENNAS ON ROUTED WIRES
# The guides differ in places from the routes that global route builds from
# them, so a repair on global routes can miss nets that detailed routing
# then lays long on Metal4 and Metal5 (199 nets over the ratio in run R6),
# and the routed repair's incremental routes can do the same (11 nets in
# run J9). Diodes go in beside the gates that check_antennas finds on the
# routed wires, and the router goes on from its own wires. A net that a
# diode did not cure (a scan input 228 times its gate area on Metal4 in run
# J9) is routed again from its guides under another seed of the router.
proc repair_routed_antennas {drc_report} {
  global layout_dir
  set antenna_report $layout_dir/reports/antenna_round.rpt
  for {set round 1} {$round <= 4} {incr round} {
    set violations [check_antennas -report_file $antenna_report]
    puts "antenna round $round: $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    if {$round <= 2} {
      remove_fillers
      global_route -start_incremental -allow_congestion
      set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
      puts "antenna diodes added on routed wires: [llength $diodes]"
      detailed_placement
      global_route -end_incremental -allow_congestion
      detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
        -output_drc $drc_report
      filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
      global_connect
      check_placement -verbose
    } else {
      set nets [violating_nets $antenna_report]
      puts "antenna nets routed again under seed $round: $nets"
      reroute_nets $nets $round $drc_report
    }
  }
}

proc violating_nets {antenna_report} {
  set file [open $antenna_report]
  set text [read $file]
  close $file
  set nets {}
  foreach block [lrange [split [string map {"\nNet: " "\x01"} "\n$text"] \x01] 1 end] {
    if {[string first VIOLATED $block] >= 0} {
      lappend nets [string map {\\ ""} [lindex [split $block] 0]]
    }
  }
  if {[llength $nets] == 0} {
    error "no violating net named in $antenna_report"
  }
  return $nets
}

proc reroute_nets {nets seed drc_report} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "net $name is not a signal net"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -or_seed $seed -output_drc $drc_report
}

# MARKERS LEFT
# A marker that the router's repair passes leave in place (two neighbouring
# SRAM pins in run R6) goes once its nets are routed again from the guides.
# Where the same marker comes back, the next round routes them under another
# seed of the router. The last round moves a tie cell on a marked net four
# rows away: a tie beside u_snapshot_ram0 left its wire to A_BM[23] against
# the read data of A_DOUT[23] whatever the seed (run J10).
proc reroute_marked_nets {drc_report} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets {}
    if {[file exists $drc_report]} {
      set file [open $drc_report]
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
    if {$round < 3} {
      reroute_nets $nets [expr {$round - 1}] $drc_report
    } else {
      move_tie_cells $nets
      reroute_nets $nets 0 $drc_report
      filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
      global_connect
      check_placement -verbose
    }
  }
}

proc move_tie_cells {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental -allow_congestion
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + round(4 * 3.78 * $dbu)}]
        puts "tie cell [$inst getName] moved four rows up"
      }
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
}

proc route_checks {name} {
  global layout_dir
  set reports $layout_dir/reports
  detailed_route -check_only -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/${name}_drc.rpt
  set markers 0
  if {[file exists $reports/${name}_drc.rpt]} {
    set file [open $reports/${name}_drc.rpt]
    set markers [regexp -all {violation type:} [read $file]]
    close $file
  }
  set antennas [check_antennas -report_file $reports/${name}_antenna.rpt]
  set faults [check_wiring]
  return "route markers: $markers\nantenna violations: $antennas\nwiring faults: $faults"
}
