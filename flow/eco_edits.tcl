# EDITS ON THE ROUTED DATABASE
# Three edits of the routed netlist that the repair does not make, each
# a step of routed_repair (flow/common.tcl), which routes the changed nets
# again. Each step prints what it changed. The decisions read the timing
# of this session: the router's extraction, both corners loaded.

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]

proc eco_inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net left without loads goes, with its driver if that is a buffer or an
# inverter, and so on up the chain that fed it.
proc eco_remove_dangling {net} {
  set removed 0
  while {$net != "NULL" && [llength [eco_net_loads $net]] == 0} {
    set driver [eco_net_driver $net]
    if {$driver == "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![eco_is_repeater $inst] || [$inst isDoNotTouch]} {
      break
    }
    # A stage on a kept net (a pad net) leaves it with the mark lifted,
    # because the mark bars every disconnection from that net.
    set input [[$inst findITerm A] getNet]
    set kept [expr {$input != "NULL" && [$input isDoNotTouch]}]
    if {$kept} {
      $input setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    if {$kept} {
      $input setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Moves a clock pin up its tree, through buffers and inverters, to the
# first net that carries the clock with the same polarity, and removes the
# stages that are left without loads. Returns the new net, or NULL where the
# tree above the pin holds another kind of cell.
proc eco_raise_clock_pin {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    set driver [eco_net_driver $net]
    if {$driver == "NULL" || ![eco_is_repeater [$driver getInst]]} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net == "NULL"} {
      return NULL
    }
    if {!$inverted} {
      break
    }
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set removed [eco_remove_dangling $old]
  puts "  [eco_pin_name $iterm] moved to net [$net getName], $removed stage(s) removed"
  return $net
}

# SCAN INPUTS
# Each chain's first flop takes its scan input from a buffer of its own on
# the input pad's core-side net. On a net shared with the capture register
# of the same pad, the hold delay that repair gives that register lay on the
# scan link too, which the functional modes bound by one core period: 0.04
# ns to spare without the fill in the base, and 0.01 ns with it in the
# derivative (run W27). The buffer is kept from later repair. Its net runs
# up to 2.4 mm, to a read register beside an SRAM: a buf_4 there gave an
# edge of 0.39 ns at the flop, which costs setup time, hence the buf_16.
set eco_scan_inputs {pad_adc_data_0 pad_adc_data_1 pad_adc_data_2 pad_adc_data_3}

proc eco_scan_inputs {} {
  global eco_block eco_db eco_scan_inputs layout_dir
  set heads [dict create]
  set file [open $layout_dir/scan_chains.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) 0 (\S+) } $line all chain flop]} {
      dict set heads $chain $flop
    }
  }
  close $file
  if {[dict size $heads] != [llength $eco_scan_inputs]} {
    error "scan_chains.txt names [dict size $heads] chain heads, not [llength $eco_scan_inputs]"
  }
  set core [$eco_block getCoreArea]
  dict for {chain flop} $heads {
    set pad [$eco_block findInst [lindex $eco_scan_inputs $chain]]
    set head [$eco_block findInst $flop]
    if {$pad == "NULL" || $head == "NULL"} {
      error "chain $chain: no pad or first flop $flop"
    }
    set pad_net [[$pad findITerm p2c] getNet]
    set scd [$head findITerm SCD]
    set old [$scd getNet]
    if {$old == $pad_net} {
      puts "  chain $chain: $flop/SCD is on [$pad_net getName] already"
      continue
    }
    set name "u_scan_in_buf$chain"
    if {[$eco_block findInst $name] != "NULL"} {
      puts "  chain $chain: $name stands already"
      continue
    }
    set buffer [odb::dbInst_create $eco_block [$eco_db findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $eco_block "scan_in_$chain"]
    # The pad nets are kept from repair (keep_pad_nets), which bars this
    # connection too while the mark stands.
    set kept [$pad_net isDoNotTouch]
    $pad_net setDoNotTouch 0
    [$buffer findITerm A] connect $pad_net
    $pad_net setDoNotTouch $kept
    [$buffer findITerm X] connect $net
    $scd disconnect
    $scd connect $net
    set box [$pad getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 10000, ([$box xMin] + [$box xMax]) / 2))}] \
      [expr {max([$core yMin], min([$core yMax] - 10000, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setPlacementStatus PLACED
    set removed [eco_remove_dangling $old]
    set_dont_touch [get_cells $name]
    puts "  chain $chain: $flop/SCD from $name on [$pad_net getName], $removed stage(s) removed"
  }
}

# LONE LAUNCH REGISTERS
# The tree builder gives a register a leaf of its own to delay it toward
# the tree's latest sinks. Where the paths that such a register launches
# lie under the setup margin, the register takes its clock from above that
# leaf and launches earlier; hold repair follows. In the base's routed
# layout at W27, every path under 0.25 ns at sign-off but five started at
# one such register (RLS stage bit 12, 0.20 ns behind the RLS registers
# that it feeds).
proc eco_lone_launch_registers {margin} {
  set moved 0
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [$iterm getNet]
    if {[llength [eco_net_loads $net]] != 1} {
      continue
    }
    puts [format "  %s launches at %.3f ns of setup slack" $inst_name $slack]
    if {[eco_raise_clock_pin $iterm] != "NULL"} {
      incr moved
    }
  }
  puts "lone launch registers moved up their tree: $moved"
}

# LATE GATED GROUPS
# The tree builder balances a gate's group on its own. A group with one far
# sink comes out deep: in the derivative at W27, the third snapshot gate's
# 56 flops ended at 2.47 ns against the earliest core clock pin at 1.93 ns,
# 0.54 ns of skew against the flow's limit of 0.45 ns (flow/clock_report.tcl).
# A gate whose group ends more than the target after the earliest core
# clock pin takes its clock from one level higher in the tree.
proc eco_gated_sinks {net} {
  set sinks {}
  foreach iterm [eco_net_loads $net] {
    set inst [$iterm getInst]
    if {[eco_is_repeater $inst]} {
      lappend sinks {*}[eco_gated_sinks [[eco_inst_output $inst] getNet]]
    } else {
      lappend sinks [eco_pin_name $iterm]
    }
  }
  return $sinks
}

proc eco_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $latest
}

proc eco_earliest_core_pin {} {
  set earliest 1e9
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] < 0
        || [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach name {A_CLK A_BIST_CLK} {
      set pin [get_pins [get_full_name $inst]/$name]
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] core_clk] >= 0} {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  return $earliest
}

proc eco_late_gate_groups {target} {
  set earliest [eco_earliest_core_pin]
  puts [format "  earliest core clock pin %.3f ns, target %.2f ns" $earliest $target]
  set moved 0
  foreach gate [find_master_insts sg13g2_slgcp_1] {
    set clock_pin [get_pins [$gate getName]/CLK]
    if {[lsearch -exact [get_full_name [get_property $clock_pin clocks]] core_clk] < 0} {
      continue
    }
    set sinks [eco_gated_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set latest [eco_latest $sinks]
    if {$latest - $earliest <= $target} {
      continue
    }
    puts [format "  %s: %d sinks end at %.3f ns, %.3f ns after the earliest" [$gate getName] \
      [llength $sinks] $latest [expr {$latest - $earliest}]]
    if {[eco_raise_clock_pin [$gate findITerm CLK]] != "NULL"} {
      incr moved
    }
  }
  puts "late gated groups moved up their tree: $moved"
}

# EARLY CAPTURE GROUPS
# A gate's group whose registers capture under the setup margin, while the
# paths that they launch have time to spare, gets its clock later: a
# buffer ahead of the gate, up to three, each while the group still ends
# within the skew target of the earliest core clock pin. In the base's
# routed layout at W27, every path under 0.25 ns at sign-off but five ended
# in the RLS off-diagonal gate's group, which its clock reached 0.45 ns
# before the registers that launch them, while the paths that the group
# launches had 1.16 ns to spare.
proc eco_worst_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc eco_early_capture_groups {margin target} {
  global eco_block
  set earliest [eco_earliest_core_pin]
  set count 0
  foreach gate [find_master_insts sg13g2_slgcp_1] {
    set clock_pin [get_pins [$gate getName]/CLK]
    if {[lsearch -exact [get_full_name [get_property $clock_pin clocks]] core_clk] < 0} {
      continue
    }
    for {set round 0} {$round < 3} {incr round} {
      set sinks [eco_gated_sinks [[$gate findITerm GCLK] getNet]]
      set data_pins {}
      foreach sink $sinks {
        set inst [$eco_block findInst [file dirname $sink]]
        if {[$inst findITerm D] != "NULL"} {
          lappend data_pins [file dirname $sink]/D
        }
      }
      if {[llength $data_pins] == 0} {
        break
      }
      set capture [eco_worst_slack $data_pins]
      set launch [eco_worst_slack $sinks]
      set latest [eco_latest $sinks]
      if {$capture >= $margin || $launch < $margin + 0.3 || $latest - $earliest > $target - 0.15} {
        break
      }
      set name eco_capture_delay_$count
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      set dbu [$eco_block getDbUnitsPerMicron]
      insert_buffer -load_pins [list [$gate getName]/CLK] -buffer_cell sg13g2_buf_2 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
      incr count
      puts [format "  %s: capture %.3f ns, launch %.3f ns, group ends %.3f ns: %s ahead of its clock" \
        [$gate getName] $capture $launch $latest $name]
    }
  }
  puts "early capture groups: $count buffer(s) ahead of gates"
}
