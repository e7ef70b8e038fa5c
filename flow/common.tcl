set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc read_physical_views {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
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
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.5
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
