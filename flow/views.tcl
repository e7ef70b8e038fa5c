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

# ABSTRACT AND NETLISTS
if {$step eq "physical"} {
  set lef $views_dir/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set text [read_view $lef]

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
  write_timing_model -corner $corner -library_name ${top}_func_$corner_name -cell_name $top $liberty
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
