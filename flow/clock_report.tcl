source flow/common.tcl

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
# A planted run names its reports apart, so that it leaves the real ones
set tag [expr {[info exists ::env(CLOCK_REPORT_TAG)] ? "_$::env(CLOCK_REPORT_TAG)" : ""}]
load_stage $stage

# ONE CORNER
# Each corner is judged in a session of its own, because with several
# loaded a divided clock takes the slow corner's latency up to its divider.
set corner_libs [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}]
lassign [dict get $corner_libs $corner] stdcell io sram
read_liberty $platform_dir/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $platform_dir/lib/sg13g2_io_$io.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram.lib
}
set ::clock_tree_built 1
read_sdc constraints/$mode/fusilier.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# A routed stage is timed on sign-off's own extraction of the final DEF. The
# router's extraction counts each bond pad's pin stack as 1.6 pF of wire,
# which put 2.4 ns more on the core_clk pad than sign-off sees.
if {[string match 6_* $stage]} {
  set spef $::env(CLOCK_SPEF_DIR)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  if {![file exists $spef]} {
    error "no sign-off parasitics $spef"
  }
  read_spef $spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# LIMITS
set insertion_limit [expr {[info exists ::env(CORE_INSERTION_LIMIT)] ? $::env(CORE_INSERTION_LIMIT) : 3.5}]
# Release 1.2 holds the core clock skew to 0.45 ns, within the
# specification's 0.6 ns, to keep margin for the decision outputs.
set skew_limit [expr {[info exists ::env(CORE_SKEW_LIMIT)] ? $::env(CORE_SKEW_LIMIT) : 0.45}]
set failures 0
set lines {}

proc fail {text} {
  global failures lines
  incr failures
  lappend lines "FAIL $text"
}

# CLOCK PIN LATENCIES
# The latency of a pin is its late arrival less the time of the clock edge
# that reaches it, so both edges of a clock count alike. all_registers also
# returns the pins that a clock reaches only through the test inputs of the
# clock multiplexers, so each pin is kept only where the clock arrives in
# this mode. Integrated clock gates are not registers and are left out.
proc clock_latencies {clock} {
  set period [get_property [get_clocks $clock] period]
  set latencies [dict create]
  foreach {edge offset} [list -rise_clock 0.0 -fall_clock [expr {$period / 2}]] {
    foreach pin [all_registers $edge $clock -clock_pins] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match *lgcp* $master]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      dict set latencies [get_full_name $pin] [list [get_full_name $inst] $master [expr {$arrival - $offset}] \
        [get_property $pin slew_max]]
    }
  }

  # The SRAMs' BIST clock pins have no checks of their own, so all_registers
  # leaves them out.
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $inst] {
      set name [get_full_name $pin]
      if {[dict exists $latencies $name] || ![get_property $pin is_clock]
          || [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
        continue
      }
      dict set latencies $name [list [get_full_name $inst] [get_property $inst ref_name] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  return $latencies
}

set clocks {core_clk adc_clk spi_sclk dec_div_clk}
set pins_of [dict create]
foreach clock $clocks {
  dict set pins_of $clock [clock_latencies $clock]
}

# CORE CLOCK
# Insertion counts from the core_clk pad, and skew spans every register and
# SRAM clock pin of the clock.
set core [dict get $pins_of core_clk]
set latest -1e9
set earliest 1e9
set latest_pin ""
set earliest_pin ""
set sram_pins 0
dict for {pin entry} $core {
  lassign $entry inst master latency
  if {[string match RM_IHPSG13_* $master]} {
    incr sram_pins
  }
  if {$latency > $latest} {
    set latest $latency
    set latest_pin $pin
  }
  if {$latency < $earliest} {
    set earliest $latency
    set earliest_pin $pin
  }
}
set skew [expr {$latest - $earliest}]
lappend lines "stage $stage, mode $mode, corner $corner"
lappend lines [format "core_clk: %d clock pins (%d of SRAMs)" [dict size $core] $sram_pins]
lappend lines [format "  insertion %.3f ns at %s (limit %.2f)" $latest $latest_pin $insertion_limit]
lappend lines [format "  earliest  %.3f ns at %s" $earliest $earliest_pin]
lappend lines [format "  skew      %.3f ns (limit %.2f)" $skew $skew_limit]
if {$sram_pins == 0} {
  fail "core_clk reaches no SRAM clock pin"
}
if {$latest > $insertion_limit} {
  fail [format "core_clk insertion %.3f ns above %.2f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "core_clk skew %.3f ns above %.2f ns" $skew $skew_limit]
}

# PATHS TO THE EARLIEST AND LATEST SINKS
# Each stage from the pad to the sink, with its place and the arrival at its
# output, so that a moved sink can be traced to the stage that moved it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_stages {sink} {
  global block dbu
  set stages {}
  set pin [get_pins $sink]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set place [$block findInst $name]
    set location [lmap value [$place getLocation] {format %.1f [expr {$value / double($dbu)}]}]
    # Behind an inverter the sink's rising edge is the falling one here, and
    # the other edge comes half a period later.
    set arrival [expr {min([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
    set stages [linsert $stages 0 [format "    %-44s %-22s (%7s, %7s) %7.3f" $name \
      [get_property $inst ref_name] {*}$location $arrival]]
    set next ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $stages
}

foreach {label pin} [list earliest $earliest_pin latest $latest_pin] {
  lappend lines "  path to the $label sink $pin"
  lappend lines {*}[clock_stages $pin]
}

# CLOCK PIN SLEW
lappend lines [format "%-12s %9s %9s" clock pins slew_ns]
foreach clock $clocks {
  set slew 0.0
  dict for {pin entry} [dict get $pins_of $clock] {
    set slew [expr {max($slew, [lindex $entry 3])}]
  }
  lappend lines [format "%-12s %9d %9.3f" $clock [dict size [dict get $pins_of $clock]] $slew]
}

# PORT REGISTERS
# The registers that capture from or launch to a port with a budget must lie
# within 2% of the period or 300 ps of their mean clock arrival, whichever is
# more, and within 3% or 500 ps where an SRAM is among them. Scan inputs of
# flops do not count.
set port_pins {}
foreach pin [get_pins [get_fanout -from [get_ports {adc_data* spi_mosi spi_cs_n}] -endpoints_only]] {
  if {![string match */SC? [get_full_name $pin]]} {
    lappend port_pins $pin
  }
}
set port_insts {}
foreach inst [get_cells -of_objects $port_pins] {
  lappend port_insts [get_full_name $inst]
}
foreach pin [get_fanin -to [get_ports {spi_miso dec_data* dec_valid}] -startpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_insts [get_full_name [get_cells -of_objects $pin]]
}
set port_insts [lsort -unique $port_insts]

lappend lines [format "%-12s %9s %9s %9s %9s" clock registers mean_ns spread_ns limit_ns]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set found {}
  set with_macro 0
  dict for {pin entry} [dict get $pins_of $clock] {
    lassign $entry inst master latency
    if {[lsearch -exact -sorted $port_insts $inst] >= 0} {
      lappend found $latency
      if {[string match RM_IHPSG13_* $master]} {
        set with_macro 1
      }
    }
  }
  if {[llength $found] == 0} {
    fail "$clock has no registers on port paths"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
  set spread 0.0
  foreach latency $found {
    set spread [expr {max($spread, abs($latency - $mean))}]
  }
  if {$with_macro} {
    set limit [expr {max(0.03 * $period, 0.5)}]
  } else {
    set limit [expr {max(0.02 * $period, 0.3)}]
  }
  lappend lines [format "%-12s %9d %9.3f %9.3f %9.3f" $clock [llength $found] $mean $spread $limit]
  if {$spread > $limit} {
    fail [format "%s port registers spread %.3f ns from their mean, above %.3f ns" $clock $spread $limit]
  }
}

# FORWARDED CLOCK
foreach port {dec_data[0] dec_data[1] dec_valid} {
  set pin [get_ports $port]
  lappend lines [format "%-12s setup %.3f ns, hold %.3f ns" $port \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# SRAM READ REGISTERS
# Each macro's read data goes straight into a register of its wrapper. The
# register's clock arrival is given against the macro's A_CLK, with its
# distance from the macro's data pin and the slack into it. Every register
# must lie within the 60 um of a pin channel from its pin.
set reach_limit [expr {[info exists ::env(READ_REGISTER_REACH)] ? $::env(READ_REGISTER_REACH) : 60.0}]
lappend lines [format "%-28s %5s %10s %10s %9s %9s" sram registers clock_ns skew_ns far_um setup_ns]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set macro_name [get_full_name $macro]
  set macro_clock [get_property [get_pins $macro_name/A_CLK] arrival_max_rise]
  set count 0
  set skew_low 1e9
  set skew_high -1e9
  set farthest 0.0
  set worst 1e9
  foreach output [get_pins $macro_name/A_DOUT*] {
    set output_box [[[$block findInst $macro_name] findITerm [lindex [split [get_full_name $output] /] end]] getBBox]
    foreach endpoint [get_pins -quiet [get_fanout -from $output -endpoints_only]] {
      if {![string match */D [get_full_name $endpoint]]} {
        continue
      }
      set register [get_cells -of_objects $endpoint]
      set register_name [get_full_name $register]
      set clock_pin [get_pins $register_name/CLK]
      set skew [expr {[get_property $clock_pin arrival_max_rise] - $macro_clock}]
      set skew_low [expr {min($skew_low, $skew)}]
      set skew_high [expr {max($skew_high, $skew)}]
      set location [[$block findInst $register_name] getLocation]
      set distance [expr {(abs([lindex $location 0] - [$output_box xMin]) + abs([lindex $location 1] - [$output_box yMin])) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      set worst [expr {min($worst, [get_property $endpoint slack_max])}]
      incr count
    }
  }
  if {$count == 0} {
    fail "$macro_name drives no read register"
    continue
  }
  lappend lines [format "%-28s %5d %10.3f %4.3f..%.3f %9.1f %9.3f" [string map {u_core. {}} $macro_name] $count \
    $macro_clock $skew_low $skew_high $farthest $worst]
  if {$farthest > $reach_limit} {
    fail [format "%s has a read register %.1f um from its pin, above %.1f um" $macro_name $farthest $reach_limit]
  }
}

# CLOCK GATE ENABLES
# A gate takes its clock ahead of its flops, so its enable is set up to that
# earlier edge. Every gate's enable pin is listed, setup and hold, in a
# report of its own, and the worst of each side here.
set reports $layout_dir/reports
set gate_lines [list [format "%-64s %-10s %9s %9s" gate clock setup_ns hold_ns]]
set worst_setup 1e9
set worst_hold 1e9
set worst_setup_gate ""
set worst_hold_gate ""
set enable_pins 0
foreach inst [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] {
  set name [get_full_name $inst]
  set clock_names [get_full_name [get_property [get_pins $name/CLK] clocks]]
  if {[llength $clock_names] == 0} {
    continue
  }
  set enable [get_pins $name/GATE]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "$name/GATE has no timed setup or hold check"
    continue
  }
  incr enable_pins
  lappend gate_lines [format "%-64s %-10s %9.3f %9.3f" $name [lindex $clock_names 0] $setup $hold]
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_gate $name
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_gate $name
  }
}
set file [open $reports/${stage}_gate_enables_${mode}_$corner$tag.rpt w]
puts $file [join $gate_lines \n]
close $file
if {$enable_pins == 0} {
  fail "no clock gate enable pin found"
} else {
  lappend lines [format "gate enables: %d pins, worst setup %.3f ns at %s, worst hold %.3f ns at %s" \
    $enable_pins $worst_setup $worst_setup_gate $worst_hold $worst_hold_gate]
  if {$worst_setup < 0} {
    fail [format "gate enable setup %.3f ns at %s" $worst_setup $worst_setup_gate]
  }
  if {$worst_hold < 0} {
    fail [format "gate enable hold %.3f ns at %s" $worst_hold $worst_hold_gate]
  }
}

set file [open $reports/${stage}_clocks_${mode}_$corner$tag.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures > 0} {
  puts "$failures clock check(s) failed"
  exit 1
}
puts "clock checks passed"
