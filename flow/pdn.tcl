source flow/common.tcl

load_stage 2_4_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND MESH
# TopMetal1 and TopMetal2 carry no signals, so the mesh is sized for drop and
# current alone. The TopMetal2 sides of the ring stand 5 um apart, because
# the kit asks that much beside a line over 5 um wide for a parallel run of
# over 50 um (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {12.0 12.0} \
  -spacings {3.0 5.0} -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# Each upright strap reaches every rail of its net through a via stack that
# takes Metal2 to Metal4 tracks. At a 25.2 um pitch the stack columns held
# most of the vertical overflow of the 2,240 um outline, and the drop used
# 0.2% of its 1.6%, so the pitch is 50.4 um. The offset keeps the stack
# columns off the corners where the N and S pin channels' wires leave
# beside the inner rows: at 6.0 um a column stood 10 um from the N corner
# and global route overflowed on its two gcell edges.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 50.4 -offset 18.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# N AND S STACKS
# Their Metal4 supply pins run upright, so horizontal Metal5 straps at a
# 16 um pitch cross every band of VDD!, VDDARRAY! and VSS!.
set upright {}
set turned {}
foreach inst [find_master_insts RM_IHPSG13_*] {
  if {[lsearch -exact {R0 MX R180 MY} [$inst getOrient]] >= 0} {
    lappend upright [$inst getName]
  } else {
    lappend turned [$inst getName]
  }
}

define_pdn_grid -name upright_srams -macro -instances $upright -halo 2.0 \
  -voltage_domains CORE
add_pdn_stripe -grid upright_srams -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid upright_srams -layers {Metal4 Metal5}
add_pdn_connect -grid upright_srams -layers {Metal5 TopMetal1}

# W AND E STACKS
# Turned by 90 degrees, their Metal4 pins run horizontally. Upright TopMetal1
# straps at a 16 um pitch reach them through stacked vias with Metal5 landing
# pads, and the core's TopMetal2 straps cross them.
define_pdn_grid -name turned_srams -macro -instances $turned -halo 2.0 \
  -voltage_domains CORE
add_pdn_stripe -grid turned_srams -layer TopMetal1 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid turned_srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_srams -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $layout_dir/reports/pdn_failed_vias.rpt

# SUPPLY PAD STUBS
# pdngen ties the ring to the buses of the W and E pads, but leaves out the
# N and S pads and the W and E VDD pads. These get a 12 um stub each: VDD on
# TopMetal2 from the pad's own TopMetal2 pin, VSS on TopMetal1 from the
# pad's inner bus, kept 3 um clear of the other net, with a 12 x 12 um via
# where the stub meets a ring side on the other layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_shapes {inst pin layer} {
  set shapes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] != $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc net_boxes {net layer {shape ""}} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] != $layer} {
        continue
      }
      if {$shape != "" && [$sbox getWireShapeType] != $shape} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

proc tie_pad_to_ring {pad_name net_name other_name stub_layer} {
  global block dbu
  set inst [$block findInst $pad_name]
  set net [$block findNet $net_name]
  set pad [$inst getBBox]
  set core [$block getCoreArea]
  if {[$pad yMax] <= [$core yMin] || [$pad yMin] >= [$core yMax]} {
    set across 1
    set along 0
    set inward [expr {[$pad yMax] <= [$core yMin] ? 1 : -1}]
    set ring_layer TopMetal2
  } else {
    set across 0
    set along 1
    set inward [expr {[$pad xMax] <= [$core xMin] ? 1 : -1}]
    set ring_layer TopMetal1
  }

  # Pin shape nearest the core, and the ring side nearest the pad
  set high [expr {$across + 2}]
  set shapes [lsort -integer -index $high [pin_shapes $inst [string tolower $net_name] $stub_layer]]
  set bus [lindex $shapes [expr {$inward > 0 ? "end" : 0}]]
  set rings {}
  foreach box [net_boxes $net $ring_layer RING] {
    set length [expr {[lindex $box [expr {$along + 2}]] - [lindex $box $along]}]
    set depth [expr {[lindex $box [expr {$across + 2}]] - [lindex $box $across]}]
    if {$length > $depth} {
      lappend rings $box
    }
  }
  set rings [lsort -integer -index $across $rings]
  set ring [lindex $rings [expr {$inward > 0 ? 0 : "end"}]]
  set from [expr {$inward > 0 ? [lindex $bus $across] : [lindex $ring $across]}]
  set to [expr {$inward > 0 ? [lindex $ring $high] : [lindex $bus $high]}]

  # Slide the stub along the pad until it keeps clear of the other net
  set width [expr {12 * $dbu}]
  set clearance [expr {3 * $dbu}]
  set others [net_boxes [$block findNet $other_name] $stub_layer]
  set sames [net_boxes $net $stub_layer]
  set free 0
  for {set start [expr {[lindex $bus $along] + $clearance}]} \
      {$start + $width <= [lindex $bus [expr {$along + 2}]] - $clearance} {incr start [expr {$dbu / 2}]} {
    set stub [lrepeat 4 0]
    lset stub $along $start
    lset stub [expr {$along + 2}] [expr {$start + $width}]
    lset stub $across $from
    lset stub $high $to
    set free 1
    foreach box $others {
      if {[lindex $box 0] < [lindex $stub 2] + $clearance && [lindex $box 2] > [lindex $stub 0] - $clearance
          && [lindex $box 1] < [lindex $stub 3] + $clearance && [lindex $box 3] > [lindex $stub 1] - $clearance} {
        set free 0
        break
      }
    }

    # A strap of the same net either merges with the stub or stands clear of
    # it: a narrow slot between the two broke the TopMetal1 spacing when the
    # straps moved by half a pitch.
    foreach box $sames {
      set gap [expr {max([lindex $box 0] - [lindex $stub 2], [lindex $stub 0] - [lindex $box 2],
                         [lindex $box 1] - [lindex $stub 3], [lindex $stub 1] - [lindex $box 3])}]
      if {$gap > 0 && $gap < $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "no room for a $net_name stub at $pad_name"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  lassign $stub x0 y0 x1 y1
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $stub_layer] $x0 $y0 $x1 $y1 STRIPE
  if {$stub_layer != $ring_layer} {
    set via {}
    foreach candidate [$block getVias] {
      if {[string match via6_7_12000_12000_* [$candidate getName]]} {
        set via $candidate
      }
    }
    if {$via == ""} {
      error "no 12 x 12 um TopMetal1 to TopMetal2 via in the grid"
    }
    set centre [lrepeat 2 0]
    lset centre $along [expr {$start + $width / 2}]
    lset centre $across [expr {([lindex $ring $across] + [lindex $ring $high]) / 2}]
    set stub_via [odb::dbSBox_create $swire $via {*}$centre STRIPE]

    # A strap of the same net that meets the ring under the stub has its own
    # via there, whose cuts overlapped the stub's (TopVia2 cut shorts and
    # spacing in the routed database, run R1). The stub's via serves both.
    set near [expr {3 * $dbu}]
    foreach other_swire [$net getSWires] {
      foreach sbox [$other_swire getWires] {
        if {$sbox == $stub_via || ![$sbox isVia] || [$sbox getBlockVia] == "NULL"} {
          continue
        }
        if {[[[$sbox getBlockVia] getTopLayer] getName] != "TopMetal2"
            || [[[$sbox getBlockVia] getBottomLayer] getName] != "TopMetal1"} {
          continue
        }
        if {[$sbox xMin] < [$stub_via xMax] + $near && [$sbox xMax] > [$stub_via xMin] - $near
            && [$sbox yMin] < [$stub_via yMax] + $near && [$sbox yMax] > [$stub_via yMin] - $near} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }
  set feed [lrepeat 2 0]
  lset feed $along [expr {($start + $width / 2) / double($dbu)}]
  lset feed $across [expr {([lindex $bus $across] + [lindex $bus $high]) / 2.0 / $dbu}]
  return [list $pad_name $net_name $stub_layer {*}$feed]
}

# Feed points for the drop analysis, one on each core supply pad's own pin
set feeds [open $layout_dir/reports/supply_pads.txt w]
puts $feeds "# written by flow/pdn.tcl: pad, net, layer, x and y in um"
foreach pad {pad_vdd_w0 pad_vdd_n0 pad_vdd_e0 pad_vdd_s0 pad_vdd_s1} {
  puts $feeds [tie_pad_to_ring $pad VDD VSS TopMetal2]
}
foreach pad {pad_vss_n0 pad_vss_s0 pad_vss_s1} {
  puts $feeds [tie_pad_to_ring $pad VSS VDD TopMetal1]
}
foreach pad {pad_vss_w0 pad_vss_e0} {
  set box [[$block findInst $pad] getBBox]
  foreach stub [net_boxes [$block findNet VSS] TopMetal2 STRIPE] {
    lassign $stub x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      set x [expr {[$box xMax] <= [[$block getCoreArea] xMin] ? $x0 + 9 * $dbu : $x1 - 9 * $dbu}]
      puts $feeds "$pad VSS TopMetal2 [expr {$x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]"
    }
  }
}
close $feeds

# A via that pdngen could not place can cut a macro off the grid, so the
# stage stops on any unconnected shape.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn
