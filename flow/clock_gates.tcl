# CORE CLOCK GATES
# Global placement leaves each clock gate beside the logic that drives its
# enable, up to 480 um from its flops, and the gate's own tree then crosses
# that gap after the gate (0.19 ns in one stage for an SPI access word of
# u_snapshot1). Each gate on the core clock is moved to within
# gate_reach of the centroid of its flops, on the side of its enable's
# driver, so that the enable path stays as short as that allows.
# Groups whose flops lie in two clusters are not split behind a second gate:
# with the copies, equivalence of the final netlist with the RTL had no
# answer in 30 minutes (runs J6 and J7), and without them the skew came out
# lower (run J9).
set gate_reach 50.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc enable_driver {gate} {
  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc place_gate {gate sinks} {
  global dbu gate_reach
  lassign [centroid [lmap iterm $sinks {$iterm getInst}]] cx cy
  set x $cx
  set y $cy
  set driver [enable_driver $gate]
  if {$driver != ""} {
    lassign [inst_centre $driver] dx dy
    set distance [expr {hypot($dx - $cx, $dy - $cy)}]
    set step [expr {min($distance, $gate_reach)}]
    if {$distance > 0} {
      set x [expr {$cx + $step * ($dx - $cx) / $distance}]
      set y [expr {$cy + $step * ($dy - $cy) / $distance}]
    }
  }
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  return [list $cx $cy]
}

# PLACE
set gates {}
foreach inst [find_master_insts sg13g2_slgcp_1] {
  if {[[$inst findITerm CLK] getNet] == $core_clock_net} {
    lappend gates $inst
  }
}
set moved 0
foreach gate $gates {
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  lassign [inst_centre $gate] old_x old_y
  lassign [place_gate $gate $sinks] cx cy
  if {hypot($old_x - $cx, $old_y - $cy) > $gate_reach} {
    incr moved
  }
}
puts "core clock gates: [llength $gates], $moved moved to within $gate_reach um of their flops"
