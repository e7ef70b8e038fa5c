source flow/common.tcl

# DATAPATH RESET AT THE DECISION PINS
# A datapath reset clears the decision pair registers at any core edge, a
# launch edge of the divided clock included, and the launch registers take
# the pair through that clear. Timing leaves paths through clear pins out
# unless told otherwise, so this check times them: from the datapath reset
# register through each pair register's clear to each launch register,
# setup and hold, one corner and mode per session, on sign-off's
# parasitics. It fails if a path is missing or has negative slack.
set stage $::env(CLEAR_STAGE)
set corner $::env(CLEAR_CORNER)
set mode $::env(CLEAR_MODE)
load_stage $stage

set corner_libs [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}]
lassign [dict get $corner_libs $corner] stdcell io sram spef_name
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $platform_dir/lib/sg13g2_io_$io.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram.lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode/fusilier.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set spef $::env(CLEAR_SPEF_DIR)/$spef_name.spef
if {![file exists $spef]} {
  error "no sign-off parasitics $spef"
}
read_spef $spef

# A planted run asks for more hold time than any path can give, and must
# fail.
if {[info exists ::env(CLEAR_HOLD_EXTRA)]} {
  set_clock_uncertainty -hold $::env(CLEAR_HOLD_EXTRA) [get_clocks dec_div_clk]
}

# The chip reset clears the launch registers as well, so only the paths
# that start at the datapath reset's register are judged.
set source [get_pins -quiet u_core.u_clock_reset.dp_rst_n_reg*/CLK]
set clears [get_pins -quiet u_core.u_decision_out.pair_*/RESET_B]
set launches [get_pins -quiet {u_core.u_decision_out.dec_data*/D u_core.u_decision_out.dec_valid*/D}]
set failures 0
set lines [list "stage $stage, mode $mode, corner $corner" \
  [format "%d pair register clear pins, %d launch register data pins" [llength $clears] [llength $launches]]]
if {[llength $source] != 1 || [llength $clears] != 3 || [llength $launches] != 3} {
  lappend lines "FAIL expected 1 datapath reset register, 3 clear pins and 3 launch data pins"
  incr failures
}

# Without the clear arcs no such path exists; the check reads them with.
set sta_preset_clear_arcs_enabled 1
foreach side {min max} {
  set paths [find_timing_paths -path_delay $side -from $source -through $clears -to $launches \
    -group_path_count 10 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend found $end
    set check [expr {$side eq "min" ? "hold" : "setup"}]
    lappend lines [format "%-5s %9.3f ns  %s -> %s" $check $slack $start $end]
    if {![string is double -strict $slack] || $slack < 0} {
      lappend lines "FAIL $check slack $slack ns into $end"
      incr failures
    }
  }
  if {[llength [lsort -unique $found]] != [llength $launches]} {
    lappend lines "FAIL $side paths through the clears reach [llength [lsort -unique $found]] of [llength $launches] launch registers"
    incr failures
  }
}

set name ${stage}_clear_paths_${mode}_$corner
if {[info exists ::env(CLEAR_HOLD_EXTRA)]} {
  append name _planted
}
set file [open $layout_dir/reports/$name.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures > 0} {
  puts "$failures clear path check(s) failed"
  exit 1
}
puts "clear path checks passed"
