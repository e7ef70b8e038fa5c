source flow/common.tcl

set step $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
load_stage 6_final
set block [ord::get_db_block]
set top [$block getName]

proc read_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "missing or empty view $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  puts "wrote $file ([file size $file] bytes)"
  return $text
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# RECTANGLES
# Rectangles are lists {x1 y1 x2 y2} in database units.
proc rects_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# The area of the rectangles outside the holes, as rectangles that do not
# overlap. Each rectangle is cut into vertical slabs at the hole edges, and
# slabs that leave the same spans free are joined again.
proc subtract_rects {rects holes} {
  set result {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set cuts {}
    foreach hole $holes {
      if {[rects_overlap $rect $hole]} {
        lassign $hole hx1 hy1 hx2 hy2
        lappend cuts [list [expr {max($hx1, $x1)}] [expr {max($hy1, $y1)}] \
          [expr {min($hx2, $x2)}] [expr {min($hy2, $y2)}]]
      }
    }
    if {[llength $cuts] == 0} {
      lappend result $rect
      continue
    }
    set edges [list $x1 $x2]
    foreach cut $cuts {
      lappend edges [lindex $cut 0] [lindex $cut 2]
    }
    set edges [lsort -integer -unique $edges]
    set open [dict create]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set blocked [lsort -integer -index 0 [lmap cut $cuts {
        if {[lindex $cut 0] > $left || [lindex $cut 2] < $right} continue
        list [lindex $cut 1] [lindex $cut 3]
      }]]
      set free {}
      set y $y1
      foreach span $blocked {
        lassign $span low high
        if {$low > $y} {
          lappend free [list $y $low]
        }
        set y [expr {max($y, $high)}]
      }
      if {$y < $y2} {
        lappend free [list $y $y2]
      }
      dict for {span start} $open {
        if {$span ni $free} {
          lappend result [list $start [lindex $span 0] $left [lindex $span 1]]
          dict unset open $span
        }
      }
      foreach span $free {
        if {![dict exists $open $span]} {
          dict set open $span $left
        }
      }
    }
    dict for {span start} $open {
      lappend result [list $start [lindex $span 0] $x2 [lindex $span 1]]
    }
  }
  return $result
}

proc rects_area {rects} {
  set area 0
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * wide($y2 - $y1)}]
  }
  return $area
}

# Obstructions of a LEF macro by layer, and the pin shapes of the block's
# ports by layer, both in database units
proc obstruction_span {text} {
  if {![regexp -indices {\n *OBS\n} $text head]
      || ![regexp -indices -start [lindex $head 1] {\n *END\n} $text tail]} {
    error "no OBS section in the abstract"
  }
  return [list [expr {[lindex $head 1] + 1}] [lindex $tail 0]]
}

proc lef_obstructions {text dbu} {
  set obstructions [dict create]
  foreach line [split [string range $text {*}[obstruction_span $text]] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict lappend obstructions $layer
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend obstructions $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } elseif {[string trim $line] ne ""} {
      error "unparsed obstruction line: $line"
    }
  }
  return $obstructions
}

proc port_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}

# The pin of every bond pad on a port's net, on the highest routing layer of
# the pad master's pin, as {port layer rect}
proc bond_pad_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        continue
      }
      set port [[lindex [$net getBTerms] 0] getName]
      set top_level 0
      set boxes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set level [$layer getRoutingLevel]
          if {$level > $top_level} {
            set top_level $level
            set top_layer [$layer getName]
            set boxes {}
          }
          if {$level == $top_level} {
            lappend boxes $box
          }
        }
      }
      set transform [$inst getTransform]
      foreach box $boxes {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend pins [list $port $top_layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
  }
  return $pins
}

proc grow_rect {rect margin} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# The platform's LEF gives TopMetal2 only its plain 2 um spacing. The kit's
# LEF asks 5 um between TopMetal2 shapes where one is 5 um wide or more and
# they run side by side for 50 um or more (TM2.bR), as a bond pad's 70 um
# pin does beside an obstruction.
proc pin_clearance {name rect} {
  lassign $rect x1 y1 x2 y2
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set run [expr {max($x2 - $x1, $y2 - $y1)}]
  if {$name eq "TopMetal2" && $run >= 50 * $dbu} {
    return [expr {5 * $dbu}]
  }
  [$tech findLayer $name] getSpacing
}

proc microns {rect dbu} {
  lmap value $rect {string trimright [string trimright [format %.4f [expr {$value / double($dbu)}]] 0] .}
}

# ABSTRACT AND NETLISTS
if {$step eq "physical"} {
  set lef $views_dir/$top.lef
  set writer_lef $views_dir/logs/${top}_writer.lef
  write_abstract_lef -bloat_occupied_layers $writer_lef
  set text [read_text $writer_lef]

  # The writer blocks each occupied layer over the whole extent of its
  # shapes, the bond pads' pins included. The port pins on Metal5 are cut
  # out of the obstructions, and the rest of each layer stays blocked.
  set dbu [$block getDbUnitsPerMicron]
  set shapes [port_shapes $block]
  set holes [dict create]
  dict for {layer pins} $shapes {
    dict set holes $layer [lmap pin $pins {lindex $pin 1}]
  }

  # BOND-PAD PINS
  # The database keeps the port pins on Metal5 for sign-off, which counts
  # them as wire of their nets. The abstract adds each bond pad's own pin on
  # its top metal, where a package or top-level router reaches it from above,
  # and clears that layer's obstruction around it by the spacing of the pin's
  # width and run length.
  set pad_pins [bond_pad_pins $block]
  set pad_shapes [llength [concat {*}[dict values $shapes]]]
  if {[llength $pad_pins] != $pad_shapes} {
    error "found [llength $pad_pins] bond-pad pins for $pad_shapes port pin shapes"
  }
  set pad_layers {}
  set clearances [dict create]
  foreach pad_pin $pad_pins {
    lassign $pad_pin port layer rect
    dict lappend holes $layer [grow_rect $rect [pin_clearance $layer $rect]]
    dict lappend clearances $layer [pin_clearance $layer $rect]
    set pad_layers [lsort -unique [concat $pad_layers $layer]]
  }

  set lines {}
  set cut 0
  dict for {layer rects} [lef_obstructions $text $dbu] {
    set layer_holes {}
    if {[dict exists $holes $layer]} {
      set layer_holes [dict get $holes $layer]
    }
    foreach hole $layer_holes {
      if {[llength [lmap rect $rects {if {![rects_overlap $rect $hole]} continue; list}]] > 0} {
        incr cut
      }
    }
    lappend lines "    LAYER $layer ;"
    foreach rect [subtract_rects $rects $layer_holes] {
      lappend lines "      RECT  [join [microns $rect $dbu] { }] ;"
    }
  }
  lassign [obstruction_span $text] first last
  set text [string replace $text $first $last [join $lines \n]\n]

  foreach pad_pin $pad_pins {
    lassign $pad_pin port layer rect
    set head [string first "\n  PIN $port\n" $text]
    set tail [string first "\n  END $port\n" $text $head]
    if {$head < 0 || $tail < 0} {
      error "no pin $port in $writer_lef"
    }
    set port_text "\n    PORT\n      LAYER $layer ;\n        RECT  [join [microns $rect $dbu] { }] ;\n    END"
    set text [string replace $text $tail $tail $port_text\n]
  }
  write_text $lef $text
  set text [read_view $lef]
  puts "abstract: $cut pin shapes cut out of the obstructions"
  puts "abstract: [llength $pad_pins] bond-pad pins on [join $pad_layers {, }], cleared by [join [lmap layer $pad_layers {expr {[tcl::mathfunc::min {*}[dict get $clearances $layer]] / double($dbu)}}] {, }] um or more"

  # Every port of the die, signal and supply, must come out as a pin with
  # shapes on the bond pads.
  set missing {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    incr ports
    set pattern "\n *PIN [string map {[ \\[ ] \\]} $name]\n(.*?)\n *END [string map {[ \\[ ] \\]} $name]\n"
    if {![regexp $pattern $text -> body] || ![regexp {RECT} $body]} {
      lappend missing $name
    }
  }
  if {![regexp "\n *MACRO $top\n" $text] || ![regexp {\n *OBS\n} $text]} {
    error "$lef has no macro $top with obstructions"
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] of $ports ports have no pin shape in $lef: [lrange $missing 0 9]"
  }
  puts "abstract: $ports port pins, outline and obstructions"

  # The physical-only masters are found by their LEF class: fill, I/O fillers
  # and corners, bond pads and antenna diodes.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER}} {
        lappend physical [$master getName]
      }
    }
  }
  set placed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
      dict incr placed $name
    }
  }

  set lvs $views_dir/$top.lvs.v
  write_verilog -include_pwr_gnd $lvs
  set simulation $views_dir/$top.v
  write_verilog -remove_cells $physical $simulation

  # Each netlist is checked for the physical-only masters it must hold or
  # must not hold.
  set lvs_text [read_view $lvs]
  set simulation_text [read_view $simulation]
  dict for {name count} $placed {
    set found [regexp -all -line "^ *$name " $lvs_text]
    if {$found != $count} {
      error "$lvs holds $found of the $count instances of $name"
    }
    if {[regexp -line "^ *$name " $simulation_text]} {
      error "$simulation still holds $name"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [[$bterm getNet] getName]
    if {[$bterm getSigType] in {POWER GROUND} && ![regexp "\\.\\w+\\($net\\)" $lvs_text]} {
      error "$lvs connects no supply pin to $net"
    }
  }
  puts "netlists: [dict size $placed] physical-only masters in $lvs, none in $simulation"
}

# ROUTED TIMING
# One corner a session, named as sign-off names it (slow_1p08V_125C). The
# timing step stops here, for the model check to go on from.
if {$step in {liberty timing}} {
  set corner_name $::env(VIEWS_CORNER)
  set corner [lindex [split $corner_name _] 0]
  # read_corner_views knows the slow and fast corners only.
  if {$corner eq "typ"} {
    define_corners typ
    read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -corner typ $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach master $sram_masters {
      read_liberty -corner typ $sram_dir/lib/${master}_typ_1p20V_25C.lib
    }
  } else {
    read_corner_views $corner
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODEL_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
}

# TIMING MODEL
if {$step eq "liberty"} {
  set liberty $views_dir/${top}_func_$corner_name.lib
  set writer_liberty $views_dir/logs/${top}_func_${corner_name}_writer.lib
  write_timing_model -corner $corner -library_name ${top}_func_$corner_name -cell_name $top $writer_liberty
  set text [read_text $writer_liberty]

  # DERATES
  # The writer takes its clock-to-output arcs from the underated arc
  # delays, while its setup and hold arcs carry set_timing_derate. Those
  # arcs are scaled here by the design's late and early factors, as the
  # timer reads them back from its constraints. The early times are the
  # groups with an sdf_cond. Derates that differ by kind or object would
  # need a factor per stage, which the model cannot take, so they stop the step.
  set derate_sdc $views_dir/logs/liberty_$corner_name.sdc
  write_sdc -no_timestamp $derate_sdc
  set derates {early 1.0 late 1.0}
  foreach line [split [read_text $derate_sdc] \n] {
    if {![string match "set_timing_derate*" $line]} {
      continue
    }
    if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
      error "the model takes design-wide derates only, not: $line"
    }
    dict set derates $side $factor
  }

  set lines {}
  set group {}
  set depth 0
  set scaled 0
  foreach line [split $text \n] {
    if {$depth == 0 && ![regexp {^\s*timing\(\) \{\s*$} $line]} {
      lappend lines $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    if {[regexp {timing_type : (rising|falling)_edge;} [join $group \n]]} {
      set factor [dict get $derates [expr {[regexp {sdf_cond} [join $group \n]] ? "early" : "late"}]]
      set table ""
      set group [lmap entry $group {
        regexp {^\s*(\w+)\(.*\{\s*$} $entry -> table
        if {$table in {cell_rise cell_fall} && [regexp {^(.*?")([^"]*)(".*)$} $entry -> head values tail]} {
          set values [lmap value [split $values ,] {
            string trimright [string trimright [format %.5f [expr {$value * $factor}]] 0] .
          }]
          set entry $head[join $values ,]$tail
        }
        set entry
      }]
      incr scaled
    }
    lappend lines {*}$group
    set group {}
  }
  if {$depth != 0 || $scaled == 0} {
    error "$writer_liberty: no clock-to-output arcs found, or a timing group is not closed"
  }
  set text [join $lines \n]
  puts "timing model: $scaled clock-to-output arcs scaled by [dict get $derates late] late, [dict get $derates early] early"

  # SUPPLY VOLTAGES
  # The writer gives every supply the core voltage. The I/O supply takes
  # its value from the pads' Liberty of the corner.
  set io_library [get_libs sg13g2_io_*]
  if {[llength $io_library] != 1} {
    error "expected one pad library in the timer, found [llength $io_library]"
  }
  set io_text [read_text [get_property $io_library filename]]
  set supplies {}
  foreach name {IOVDD IOVSS} {
    if {![regexp "voltage_map *\\( *[string tolower $name] *, *(\[0-9.\]+) *\\)" $io_text -> voltage]} {
      error "[get_name $io_library] has no voltage_map for [string tolower $name]"
    }
    set voltage [format %.2f $voltage]
    if {[regsub "voltage_map\\(\"$name\", \[0-9.\]+\\);" $text "voltage_map(\"$name\", $voltage);" text] != 1} {
      error "$writer_liberty has no single voltage_map for $name"
    }
    lappend supplies "$name $voltage V"
  }
  puts "timing model: [join $supplies {, }] from [get_name $io_library]"

  write_text $liberty $text
  set text [read_view $liberty]
  if {![regexp "cell *\\(\"?$top\"?\\)" $text]} {
    error "$liberty has no cell $top"
  }
  puts "timing model: [regexp -all {timing *\(\)} $text] arcs, corner $corner_name"
}

# CONSTRAINTS
# Each mode is written as the final timing reads it, on the routed tree.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_corner_views slow
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set sdc $views_dir/${top}_$mode.sdc
  write_sdc -no_timestamp $sdc
  set text [read_view $sdc]
  puts "constraints: [regexp -all {create_(generated_)?clock} $text] clocks, mode $mode"
}
