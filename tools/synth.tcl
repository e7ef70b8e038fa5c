lassign $argv out_dir file_list threads sdc_file top
file mkdir $out_dir

set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The profile banks' size follows the level
set macros $::env(SRAM_MASTERS)

# LIBRARIES
# The views are the layout platform's, as placement and sign-off read them.
# An SRAM that the platform lacks comes from the kit. The standard cells come
# first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  set view $platform/lib/${macro}_slow_1p08V_125C.lib
  if {![file exists $view]} {
    set view $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_liberty $view
}

# Without the technology LEF the wire-load model of the library is used,
# which overestimates wires on this kit by more than a factor of two.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  set view $platform/lef/$macro.lef
  if {![file exists $view]} {
    set view $kit/sg13g2_sram/lef/$macro.lef
  }
  read_lef $view
}

# CELLS
# Pads would otherwise be taken as buffers. Clock gates are only instantiated
# by hand, scan flops come with scan insertion, and the rest follows the platform.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the equivalence and RTL checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_thread_count $threads

# SOURCES
set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {//.*$} $line {}]]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend includes {*}[split [string trimright $folder +] +]
  } elseif {[regexp {^-I(.+)$} $line -> folder]} {
    lappend includes $folder
  } else {
    lappend sources $line
  }
}
close $channel

set include_options {}
foreach folder $includes {
  lappend include_options -include $folder
}
# Bits of unpacked arrays are counted over the whole array, as the sign-off
# RTL check reads the source, so that every register pairs by name.
read_rtl -top $top -arrays registers {*}$include_options {*}$sources

# HIERARCHY
# The units of the core stay modules so that their cells can be counted.
# The clock and reset block is flattened, because the constraints name the
# pins of its clock multiplexers. Patterns are used because a pattern that
# matches no instance only warns, while an RTL tree in progress may lack units.
set_keep_hierarchy fusilier_frontend* fusilier_ffe* fusilier_combiner* fusilier_rls* \
  fusilier_dfe* fusilier_burst* fusilier_profile* fusilier_snapshot* fusilier_spi* \
  fusilier_regs* fusilier_bist* fusilier_decision_out*

# CONSTRAINTS
# The fast bin's constraints source those of the other bin.
read_sdc -read_dir constraints/func $sdc_file

# Every pad stays, also one whose core side is unread, and so do the
# instantiated clock gates and multiplexers, also where an input is
# constant. Before synthesis only instantiated cells have a library name.
set kept_cells [get_cells -quiet pad_*]
lappend kept_cells {*}[get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
lappend kept_cells {*}[get_cells -hierarchical -quiet -filter "ref_name == sg13g2_mux2_2"]
set_dont_touch $kept_cells
puts "kept as instantiated: [llength $kept_cells] cells"

# SYNTHESIS
# The result hangs on the order in which gatesyn meets the gates, by about 2%
# of the cells either way, and the derivative sits within that of its goal of
# 43,000 cells. Three draws are built and gatesyn keeps the one that its own
# estimate rates best.
file delete -force $out_dir/stages
synthesize -tries 3 -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

# Cells of the kept units carry the unit's path, so a cell belongs to the
# first u_* instance below u_core in its name. The rest is pads, the clock
# and reset block, the SRAM wrappers and the glue of the core and the chip.
set count [dict create]
set area [dict create]
set registers [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit other
  if {[regexp {^u_core\.(u_[A-Za-z0-9_]+)/} $name -> instance]} {
    set unit $instance
  }
  set master [get_property $cell ref_name]
  dict incr count $unit
  if {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]} {
    dict incr registers $unit
  }
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0
  }
  if {[dict exists $area $unit]} {
    dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  } else {
    dict set area $unit $cell_area
  }
}

set table [open $out_dir/unit_cells.txt w]
puts $table [format "%-20s %8s %10s %12s" unit cells registers area_um2]
set total_count 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
  set unit_registers 0
  if {[dict exists $registers $unit]} {
    set unit_registers [dict get $registers $unit]
  }
  puts $table [format "%-20s %8d %10d %12.1f" $unit [dict get $count $unit] $unit_registers [dict get $area $unit]]
  incr total_count [dict get $count $unit]
  incr total_registers $unit_registers
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $table [format "%-20s %8d %10d %12.1f" total $total_count $total_registers $total_area]
close $table

# RLS ENGINE BY PART
# The engine's parts are modules of their own. Registers and clock gates are
# counted apart, wherever they sit, and the top of the engine is the rest.
set parts {multipliers normalizer seed p_update operands registers clock_gates rest}
set part_count [dict create]
foreach part $parts {
  dict set part_count $part 0
}
foreach cell [get_cells u_core.u_rls/*] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set local [string range $name [string length u_core.u_rls/] end]
  if {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]} {
    set part registers
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set part clock_gates
  } elseif {[string match g_multiplier*u_multiplier/* $local]} {
    set part multipliers
  } elseif {[string match u_normalize/* $local]} {
    set part normalizer
  } elseif {[string match u_seed/* $local]} {
    set part seed
  } elseif {[string match u_p_update/* $local]} {
    set part p_update
  } elseif {[string match u_operands/* $local]} {
    set part operands
  } else {
    set part rest
  }
  dict incr part_count $part
}

set table [open $out_dir/rls_parts.txt w]
puts $table [format "%-20s %8s" part cells]
set total_count 0
foreach part $parts {
  puts $table [format "%-20s %8d" $part [dict get $part_count $part]]
  incr total_count [dict get $part_count $part]
}
puts $table [format "%-20s %8d" total $total_count]
close $table

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
