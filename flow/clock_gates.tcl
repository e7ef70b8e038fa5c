# CORE CLOCK GATES
# Global placement leaves each clock gate beside the logic that drives its
# enable, up to 480 um from its flops, and the gate's own tree then crosses
# that gap after the gate (0.19 ns in one stage for an SPI access word of
# u_snapshot1). Each gate on the core clock is moved to within
# gate_reach of the centroid of its flops, on the side of its enable's
# driver, so that the enable path stays as short as that allows. A group
# whose flops lie in two clusters far apart is split behind two gates that
# share the clock, enable and test enable.
set gate_reach 50.0
set split_distance 200.0
set split_least 8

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

# Two clusters by Lloyd's iterations, started from the two sinks farthest
# apart along the wider side of their box
proc two_clusters {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set members {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set nearest 0
      set best 1e12
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list $iterm]]
    }
    foreach index {0 1} {
      if {[llength [lindex $members $index]] > 0} {
        lset centres $index [centroid [lmap iterm [lindex $members $index] {$iterm getInst}]]
      }
    }
  }
  return [list $members $centres]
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

# SPLIT AND PLACE
set gates {}
foreach inst [find_master_insts sg13g2_slgcp_1] {
  if {[[$inst findITerm CLK] getNet] == $core_clock_net} {
    lappend gates $inst
  }
}
set split 0
set moved 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gated_net]
  if {[llength $sinks] >= 2 * $split_least} {
    lassign [two_clusters $sinks] members centres
    lassign $centres first second
    set apart [expr {hypot([lindex $first 0] - [lindex $second 0], [lindex $first 1] - [lindex $second 1])}]
    if {$apart > $split_distance && [llength [lindex $members 0]] >= $split_least
        && [llength [lindex $members 1]] >= $split_least} {
      set name [$gate getName]_split
      set twin [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set twin_net [odb::dbNet_create $block ${name}_gclk]
      $twin_net setSigType CLOCK
      [$twin findITerm GCLK] connect $twin_net
      foreach iterm [lindex $members 1] {
        $iterm disconnect
        $iterm connect $twin_net
      }
      lassign [place_gate $twin [lindex $members 1]] cx cy
      puts [format "split %s: %d and %d flops, clusters %.0f um apart" [$gate getName] \
        [llength [lindex $members 0]] [llength [lindex $members 1]] $apart]
      set sinks [lindex $members 0]
      incr split
    }
  }
  lassign [inst_centre $gate] old_x old_y
  lassign [place_gate $gate $sinks] cx cy
  if {hypot($old_x - $cx, $old_y - $cy) > $gate_reach} {
    incr moved
  }
}
global_connect
puts "core clock gates: [llength $gates], $split split, $moved moved to within $gate_reach um of their flops"
