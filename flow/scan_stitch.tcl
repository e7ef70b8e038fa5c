source flow/common.tcl

load_stage 2_5_pdn
read_timing_views
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# FIRST PLACEMENT
# Wire length only: the chains are not yet stitched, and this placement
# serves just to order the flops.
global_placement -density 0.6 -skip_routability

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set net [[[[ord::get_db_block] findInst $pad] findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "$pad/$pin is not connected"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$block getNetCount]_net"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
# Each flop's clock is traced back through buffers, inverters and clock gates
# to its source (a test multiplexer, a pad or a divider). A flop behind an
# odd number of inverters takes the falling edge, and such flops head the
# chains: in the middle of one, a falling-edge flop would pass its bit on in
# the same cycle.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  set source unknown
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      set source [$net getName]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set source [$driver getName]
      break
    }
  }
  return [list [expr {$inverted ? "fall" : "rise"}] $source]
}

set flops {}
set heads {}
set edges [dict create]
set domains [dict create]
foreach inst [find_master_insts sg13g2_sdf*] {
  lassign [clock_source $inst] edge source
  dict set edges $inst $edge
  dict set domains $inst $source
  if {$edge == "fall"} {
    lappend heads $inst
  } else {
    lappend flops $inst
  }
}
# The register behind the dec_clk pad (dec_clk_reg in the RTL) heads chain 0.
set dec_clk_register NULL
set net [pad_net pad_dec_clk c2p]
for {set depth 0} {$depth < 8 && $dec_clk_register == "NULL"} {incr depth} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    break
  }
  if {[[$driver getMaster] isSequential]} {
    set dec_clk_register $driver
  } elseif {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$dec_clk_register == "NULL" || [lsearch -exact $heads $dec_clk_register] < 0} {
  error "the register behind pad_dec_clk is missing or takes no falling edge"
}
set heads [concat [list $dec_clk_register] [lsearch -all -inline -not -exact $heads $dec_clk_register]]

# The flops of one clock source stay together, so that a chain crosses
# between clock trees as seldom as possible. Within a source they follow a
# serpentine over 100 um columns, west to east, so that neighbours in a chain
# are neighbours on the die.
set column [expr {100 * $dbu}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set strip [expr {$x / $column}]
  set along [expr {$strip % 2 == 0 ? $y : -$y}]
  lappend keyed [list [dict get $domains $inst] $strip $along $inst]
}
set ordered {}
foreach item [lsort -dictionary -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend ordered [lindex $item 3]
}
set sources [lsort -unique [dict values $domains]]
puts "scan_stitch: [llength $flops] rising-edge and [llength $heads] falling-edge flops behind\
  [llength $sources] clock sources: [join $sources {, }]"
set ordered [concat $heads $ordered]

# FOUR CHAINS
set chain_count 4
set total [llength $ordered]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set first [expr {$index * $total / $chain_count}]
  set last [expr {($index + 1) * $total / $chain_count - 1}]
  set members [lrange $ordered $first $last]
  # A chain never ends on the first stage of a synchronizer, because the
  # crossing check then fails: move such a flop off the tail.
  set tries 0
  while {[string match "*stage1*" [[lindex $members end] getName]]} {
    set tail [lindex $members end]
    set members [linsert [lrange $members 0 end-1] end-1 $tail]
    if {[incr tries] > [llength $members]} {
      error "chain $index holds only synchronizer first stages at its tail"
    }
  }
  lappend chains $members
}

# STITCH
set scan_inputs {pad_adc_data_0 pad_adc_data_1 pad_adc_data_2 pad_adc_data_3}
set scan_outputs {pad_dec_data_0 pad_dec_data_1 pad_dec_valid pad_irq}
set test_mode [pad_net pad_test_mode p2c]

set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# written by flow/scan_stitch.tcl: chain, position, flop as named in the netlist, clock edge"
for {set index 0} {$index < $chain_count} {incr index} {
  # The scan input reaches the chain through a buffer of its own beside the
  # pad. The capture register on the same pad gets hold delay from repair,
  # and on a shared net that delay also lay on the scan link, which the
  # functional modes bound by one core period: 0.03 ns short with the fill
  # in the derivative (run N10).
  set in_pad [$block findInst [lindex $scan_inputs $index]]
  set in_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "u_scan_in_buf$index"]
  set previous [odb::dbNet_create $block "scan_in_$index"]
  [$in_buffer findITerm A] connect [pad_net [lindex $scan_inputs $index] p2c]
  [$in_buffer findITerm X] connect $previous
  set box [$in_pad getBBox]
  set core [$block getCoreArea]
  $in_buffer setLocation [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}] \
    [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $in_buffer setPlacementStatus PLACED
  set position 0
  foreach inst [lindex $chains $index] {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] != "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [output_net $inst Q]
    puts $chain_file "$index $position [string map {\\ ""} [$inst getName]] [dict get $edges $inst]"
    incr position
  }

  # Scan out: the chip's own test multiplexer in front of the output pad if
  # synthesis kept it, else the core's scan_out bit, else a new multiplexer
  # selected by test_mode.
  set kept_mux NULL
  foreach inst [find_master_insts sg13g2_mux2*] {
    if {[string match "*u_scan_out_mux$index*" [$inst getName]]} {
      set kept_mux $inst
    }
  }
  set kept_net [$block findNet "u_core.scan_out\[$index\]"]
  if {$kept_mux != "NULL"} {
    set select [$kept_mux findITerm A1]
    set tie [$select getNet]
    $select disconnect
    if {$tie != "NULL" && [llength [$tie getITerms]] <= 1} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
    $select connect $previous
  } elseif {$kept_net != "NULL" && [llength [$kept_net getITerms]] > 0} {
    foreach iterm [$kept_net getITerms] {
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      } else {
        $iterm connect $previous
      }
    }
  } else {
    set pad [$block findInst [lindex $scan_outputs $index]]
    set c2p [$pad findITerm c2p]
    set functional [$c2p getNet]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "u_scan_out_mux$index"]
    set muxed [odb::dbNet_create $block "scan_out_$index"]
    $c2p disconnect
    $c2p connect $muxed
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $muxed
    set box [$pad getBBox]
    $mux setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [[$block getCoreArea] yMin]
    $mux setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $index, [llength [lindex $chains $index]] flops, from [lindex $scan_inputs $index] to [lindex $scan_outputs $index]"
}
close $chain_file
global_connect

save_stage 3_1_stitch
