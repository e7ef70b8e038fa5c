# GATED BRANCH BALANCE
# The tree builder balances each tree on its own, so a group behind a small
# gate ends well before the free tree and one behind a gate of 96 flops,
# four levels deep, well after it. Each gate's group is brought toward the
# median arrival of the core clock's sinks at the slow corner: an early
# group gets buffers ahead of its gate. The SRAMs' clock pins, which end
# near the root of the free tree, get a buffer as well.
set balance_early 0.06
set balance_rounds 3
set delay_cell sg13g2_buf_2

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [expr {[string match *inv* $master] ? "Y" : "X"}]
      lappend sinks {*}[gated_sinks [[$inst findITerm $output] getNet]]
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc core_sink_median {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] < 0} {
      continue
    }
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set balance_block [ord::get_db_block]
set balance_gates {}
foreach inst [find_master_insts sg13g2_slgcp_1] {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {$clocks != "" && [lsearch -exact [get_full_name $clocks] core_clk] >= 0} {
    lappend balance_gates $inst
  }
}
set median [core_sink_median]
puts [format "core clock median arrival %.3f ns over the tree's sinks" $median]

# Delay ahead of a pin, placed beside it
set delay_count 0
proc delay_pins {pin_names cell} {
  global delay_count balance_block
  set pin_name [lindex $pin_names 0]
  set iterm [[$balance_block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double([$balance_block getDbUnitsPerMicron])}] \
    [expr {$y / double([$balance_block getDbUnitsPerMicron])}]]
  set name clock_balance_$delay_count
  incr delay_count
  insert_buffer -load_pins $pin_names -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name
}

set raised 0
foreach gate $balance_gates {
  set clock_pin [$gate getName]/CLK
  set sinks [gated_sinks [[$gate findITerm GCLK] getNet]]
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set mean [mean_arrival $sinks]
    if {$mean < $median - $balance_early} {
      delay_pins $clock_pin $delay_cell
      incr raised
    } else {
      break
    }
  }
}

set sram_cell sg13g2_buf_4
set sram_delays 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin {A_CLK A_BIST_CLK} {
    set pin_name [get_full_name $inst]/$pin
    if {[get_property [get_pins $pin_name] clocks] != "" && [arrival $pin_name] < $median - 2 * $balance_early} {
      delay_pins $pin_name $sram_cell
      incr sram_delays
    }
  }
}
puts "clock balance: $raised buffers ahead of early gates, $sram_delays SRAM clock pins delayed"
