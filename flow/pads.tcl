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
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} pad_*
place_io_terminals IO_BOND_*/pad
remove_io_rows

# The port pins are moved from TopMetal2 to the bond pads' own Metal5.
# Sign-off counts a port's pin as wire of its net, and signals may not rise
# above Metal5; the bond pad's stack still joins every layer to the top.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
if {$moved != 80} {
  error "moved $moved port pins to Metal5, not 80"
}

save_stage 2_2_pads
