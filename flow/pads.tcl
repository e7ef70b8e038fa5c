source flow/common.tcl

load_stage 2_1_floorplan

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# Pad rows start 139 um inside the die edge (69 um seal-ring offset and the
# 70 um bond pad), with 180 um corner cells, so each row holds 1602 um.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset 139

# PAD MAP
# Slots count from west to east on N and S, from south to north on W and E.
# The 80 um pad cells abut from 319 um on, right after the 180 um corner
# cell, except on the far side of an IOVdd pad.
set pad_map {
  IO_WEST {
    pad_adc_data_0 pad_adc_data_1 pad_adc_data_2 pad_iovdd_w0 pad_iovss_w0
    pad_adc_data_3 pad_adc_data_4 pad_adc_data_5 pad_adc_data_6 pad_adc_data_7
    pad_adc_data_8 pad_vdd_w0 pad_vss_w0 pad_adc_data_9 pad_adc_data_10
    pad_adc_data_11 pad_adc_data_12 pad_adc_data_13 pad_adc_data_14 pad_adc_data_15
  }
  IO_NORTH {
    pad_adc_data_16 pad_adc_data_17 pad_adc_data_18 pad_adc_data_19 pad_adc_data_20
    pad_adc_data_21 pad_adc_data_22 pad_vdd_n0 pad_vss_n0 pad_adc_data_23
    pad_adc_clk pad_adc_data_24 pad_adc_data_25 pad_adc_data_26 pad_adc_data_27
    pad_iovdd_n0 pad_adc_data_28 pad_adc_data_29 pad_adc_data_30 pad_adc_data_31
  }
  IO_EAST {
    pad_adc_data_32 pad_adc_data_33 pad_adc_data_34 pad_iovdd_e0 pad_iovss_e0
    pad_adc_data_35 pad_adc_data_36 pad_adc_data_37 pad_adc_data_38 pad_adc_data_39
    pad_adc_data_40 pad_adc_data_41 pad_adc_data_42 pad_adc_data_43 pad_adc_data_44
    pad_vdd_e0 pad_vss_e0 pad_adc_data_45 pad_adc_data_46 pad_adc_data_47
  }
  IO_SOUTH {
    pad_core_clk pad_rst_n pad_vdd_s0 pad_vss_s0 pad_spi_sclk
    pad_spi_cs_n pad_spi_mosi pad_spi_miso pad_test_mode pad_scan_en
    pad_irq pad_iovss_s0 pad_dec_data_0 pad_dec_data_1 pad_dec_valid
    pad_dec_clk pad_iovdd_s0 pad_iovss_s1 pad_vdd_s1 pad_vss_s1
  }
}

# The kit's IOVdd cell has guard-ring contacts 0.085 um inside its east
# edge, which break the 0.18 um contact spacing (Cnt.b) against any pad that
# abuts it there. A 1 um I/O filler goes after each, in slot order, which is
# that edge in all four rows.
set spaced_masters {sg13g2_IOPadIOVdd}
set block [ord::get_db_block]
foreach {row pads} $pad_map {
  set location 319
  foreach pad $pads {
    place_pad -row $row -location $location $pad
    incr location 80
    if {[[[$block findInst $pad] getMaster] getName] in $spaced_masters} {
      incr location 1
    }
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
# A bond pad abutting its pad cell has its opening 8.14 um from the cell's
# guard-ring Activ, where the kit recommends 11.2 um (Pad.d1R). Each bond
# pad stands 5 um further out, joined to the cell's pad pin by a bridge of
# the pin's own metals, so the opening stands 13.14 um from the Activ, the
# 7 um metal exit that Pad.fR recommends is kept, and 27.6 um remain to the
# edge seal, above Pad.dR's 25 um.
set bridge_length 5.0
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-70.0 - $bridge_length}]] pad_*

# A bond pad apart from its cell is not joined to the pad's net by the
# placer, so the bridge and the bond pad are joined here.
set dbu [$block getDbUnitsPerMicron]

# The pad pin of a pad cell is its 70 um strip on TopMetal2 along the outer
# edge. A supply pad's pin is on the supply net that the global connections
# above name after it, before the grid stage connects them.
proc pad_pin_net {pad} {
  set block [$pad getBlock]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$pad getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer == "NULL" || [$layer getName] ne "TopMetal2" || [$box yMin] != 0
            || [$box xMin] != 5 * $dbu || [$box xMax] != 75 * $dbu} {
          continue
        }
        set net [$iterm getNet]
        if {$net == "NULL"} {
          set net [$block findNet [string toupper [[$iterm getMTerm] getName]]]
        }
        return $net
      }
    }
  }
  return NULL
}

set bridge_master [[ord::get_db] findMaster fusilier_pad_bridge]
set bridges 0
set bridge_nets {}
foreach bond [find_master_insts bondpad_70x70] {
  set pad [$block findInst [string range [$bond getName] [string length IO_BOND_] end]]
  if {$pad == "NULL"} {
    error "no pad cell for [$bond getName]"
  }
  set net [pad_pin_net $pad]
  set bond_pin [$bond findITerm pad]
  if {$net == "NULL" || [$bond_pin getNet] ni [list NULL $net]} {
    error "[$bond getName] and its pad cell are not on one net"
  }
  if {[$bond_pin getNet] == "NULL"} {
    $bond_pin connect $net
  }
  set outer [$bond getBBox]
  set cell [$pad getBBox]
  if {[$outer xMax] <= [$cell xMin]} {
    set gap [list [$outer xMax] [$outer yMin] [$cell xMin] [$outer yMax]]
    set orient R90
  } elseif {[$outer xMin] >= [$cell xMax]} {
    set gap [list [$cell xMax] [$outer yMin] [$outer xMin] [$outer yMax]]
    set orient R90
  } elseif {[$outer yMax] <= [$cell yMin]} {
    set gap [list [$outer xMin] [$outer yMax] [$outer xMax] [$cell yMin]]
    set orient R0
  } else {
    set gap [list [$outer xMin] [$cell yMax] [$outer xMax] [$outer yMin]]
    set orient R0
  }
  set bridge [odb::dbInst_create $block $bridge_master IO_BRIDGE_[$pad getName]]
  $bridge setOrient $orient
  $bridge setLocation [lindex $gap 0] [lindex $gap 1]
  $bridge setPlacementStatus FIRM
  set box [$bridge getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $gap} {
    error "bridge of [$pad getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not in the gap $gap"
  }
  lappend bridge_nets $bridge $net
  incr bridges
}
if {$bridges != 80 || abs([lindex $gap 2] - [lindex $gap 0]) + abs([lindex $gap 3] - [lindex $gap 1])
    != round((70.0 + $bridge_length) * $dbu)} {
  error "placed $bridges pad bridges, the last in the gap $gap"
}
remove_io_rows

# PORT PINS
# Each bond pad carries its port's pin on the bond pad's own Metal5.
# Sign-off counts a port's pin as wire of its net, and signals may not rise
# above Metal5; the bond pad's stack still joins every layer to the top.
# The pins are drawn here, because the router's placer of terminals skips
# bond pads that do not touch their pad cells.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set pins 0
foreach bond [find_master_insts bondpad_70x70] {
  set net [[$bond findITerm pad] getNet]
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0 && [$net isSpecial]} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INPUT
    set bterms [list $bterm]
  }
  if {[llength $bterms] != 1} {
    error "[$bond getName] is on a net with [llength $bterms] ports"
  }
  set bterm [lindex $bterms 0]
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set box [$bond getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
  incr pins
}
# The pad nets are special nets, as the router leaves them unrouted.
foreach {bridge net} $bridge_nets {
  [$bridge findITerm pad] connect $net
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}
if {$pins != 80} {
  error "drew $pins port pins on bond pads, not 80"
}

save_stage 2_2_pads
