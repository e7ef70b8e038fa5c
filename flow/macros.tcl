source flow/common.tcl

load_stage 2_2_pads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set pad_channel 80.0
set pin_channel 60.0
set halo 10.0

# Each SRAM is found by its master inside the wrapper instance, so that the
# wrapper's own naming of the macro does not matter. The profile banks sit
# in a generate scope of the core, which the pattern allows.
proc find_sram {wrapper} {
  foreach inst [find_master_insts RM_IHPSG13_*] {
    if {[regexp "^u_core\[./\](g_\[A-Za-z0-9_\]+\[./\])?$wrapper\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM macro inside u_core.$wrapper"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower left corner on the Metal1 to Metal5 track grid (0.48 um in x,
# 0.42 um in y), so that the pins meet the tracks alike on every copy.
proc place_on_grid {inst x y orient} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# STACKS
# Two rows per side: the FFE or DFE bank (784.48 x 64.36) next to the pad
# channel, the snapshot or training store behind it across a 60 um pin
# channel. Pins of both rows face the core centre.
set ffe [find_sram u_ffe_bank1]
set snap [find_sram u_snapshot_ram1]
lassign [macro_size $ffe] ffe_w ffe_h
lassign [macro_size $snap] snap_w snap_h
set north_outer_y [expr {$core_y1 - $pad_channel - $ffe_h}]
place_on_grid $ffe [expr {$core_x0 + $pad_channel}] $north_outer_y R0
place_on_grid $snap [expr {$core_x0 + $pad_channel}] [expr {$north_outer_y - $pin_channel - $snap_h}] R0

set ffe [find_sram u_ffe_bank0]
set snap [find_sram u_snapshot_ram0]
set west_outer_x [expr {$core_x0 + $pad_channel}]
place_on_grid $ffe $west_outer_x [expr {$core_y0 + $pad_channel}] R90
place_on_grid $snap [expr {$west_outer_x + $ffe_h + $pin_channel}] [expr {$core_y0 + $pad_channel}] R90

set ffe [find_sram u_ffe_bank2]
set snap [find_sram u_snapshot_ram2]
set east_outer_x [expr {$core_x1 - $pad_channel - $ffe_h}]
place_on_grid $ffe $east_outer_x [expr {$core_y1 - $pad_channel - $ffe_w}] R270
place_on_grid $snap [expr {$east_outer_x - $pin_channel - $snap_h}] [expr {$core_y1 - $pad_channel - $snap_w}] R270

set dfe [find_sram u_dfe_bank]
set training [find_sram u_training_ram]
lassign [macro_size $training] training_w training_h
set south_outer_y [expr {$core_y0 + $pad_channel}]
place_on_grid $dfe [expr {$core_x1 - $pad_channel - $ffe_w}] $south_outer_y MX
place_on_grid $training [expr {$core_x1 - $pad_channel - $training_w}] [expr {$south_outer_y + $ffe_h + $pin_channel}] MX

# KEEP-OUTS
# Rows are cut 10 um around every SRAM. The pin channel between the two rows
# of a stack is held to 40% cell density: the outer row's read registers must
# sit at its pins, because 5.6 ns of the 7.5 ns period go to the SRAM's clock
# to output, and the rest of the channel is left to the wires that leave it.
# The channel runs the whole length of the longer, outer row: where it
# stopped at the end of the shorter row, cells packed under the outer row's
# pin edge, and global route overflowed there on three gcell edges (run G2).
proc bbox_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set pin_channels {}
foreach {outer inner} {
  u_ffe_bank1 u_snapshot_ram1
  u_ffe_bank0 u_snapshot_ram0
  u_ffe_bank2 u_snapshot_ram2
  u_dfe_bank u_training_ram
} {
  lassign [bbox_um [find_sram $outer]] ox0 oy0 ox1 oy1
  lassign [bbox_um [find_sram $inner]] ix0 iy0 ix1 iy1
  if {min($ox1, $ix1) <= max($ox0, $ix0)} {
    set gap [list [expr {min($ox1, $ix1)}] $oy0 [expr {max($ox0, $ix0)}] $oy1]
  } else {
    set gap [list $ox0 [expr {min($oy1, $iy1)}] $ox1 [expr {max($oy0, $iy0)}]]
  }
  create_blockage -region $gap -max_density 40
  dict set pin_channels $outer $gap

  # The outer row's wires leave the channel past the end of the shorter
  # inner row. That exit, beside the inner row, is held to 40% as well: the
  # N aperture's FFE packed it and global route overflowed there.
  if {$ox1 - $ox0 > $oy1 - $oy0} {
    set exit [expr {$ix1 < $ox1 - 1 ? [list $ix1 $iy0 $ox1 $iy1] : [list $ox0 $iy0 $ix0 $iy1]}]
  } else {
    set exit [expr {$iy1 < $oy1 - 1 ? [list $ix0 $iy1 $ix1 $oy1] : [list $ix0 $oy0 $ix1 $iy0]}]
  }
  create_blockage -region $exit -max_density 40
}

# The pad channel behind each stack is held to 20% during global placement.
# Logic that the placer spread there had to reach its loads round the end of
# the stack, and global route overflowed by up to two tracks on 54 edges in
# the E channel beside the S stack. Port registers may still go there.
foreach outer {u_ffe_bank1 u_ffe_bank0 u_ffe_bank2 u_dfe_bank} {
  lassign [bbox_um [find_sram $outer]] x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 > $y1 - $y0}]
  if {$along_x && $y1 >= $core_y1 - $pad_channel - 1} {
    set behind [list $x0 $y1 $x1 $core_y1]
  } elseif {$along_x} {
    set behind [list $x0 $core_y0 $x1 $y0]
  } elseif {$x0 <= $core_x0 + $pad_channel + 1} {
    set behind [list $core_x0 $y0 $x0 $y1]
  } else {
    set behind [list $x1 $y0 $core_x1 $y1]
  }
  create_blockage -region $behind -max_density 20
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# PORT REGISTER REGIONS
# The first register behind each converter pad is held in the 80 um channel
# of its side, so that the converter window holds against the pad clock.
proc capture_register {pad_name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $pad_name] findITerm p2c] getNet]
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] == "D"} {
          return $inst
        }
        continue
      }
      # Hold buffers and delay cells on the way to the register
      if {[llength [$inst getITerms]] <= 4 && [$master getType] == "CORE"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  error "no capture register behind $pad_name"
}

proc make_region {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc pad_front {pad_name depth} {
  lassign [bbox_um [[ord::get_db_block] findInst $pad_name]] x0 y0 x1 y1
  global core_x0 core_y0 core_x1 core_y1
  if {$y0 >= $core_y1} {
    return [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1]
  } elseif {$y1 <= $core_y0} {
    return [list $x0 $core_y0 $x1 [expr {$core_y0 + $depth}]]
  } elseif {$x1 <= $core_x0} {
    return [list $core_x0 $y0 [expr {$core_x0 + $depth}] $y1]
  }
  return [list [expr {$core_x1 - $depth}] $y0 $core_x1 $y1]
}

# Regions must not overlap, because a cell of one region that lies inside
# another breaks the placement check. The north channel therefore stops at
# the W and E channels and leaves out the box of the adc_clk multiplexer.
lassign [pad_front pad_adc_clk $pad_channel] mux_x0 - mux_x1
set north_y0 [expr {$core_y1 - $pad_channel}]
set channels [dict create \
  west [list [list $core_x0 $core_y0 [expr {$core_x0 + $pad_channel}] $core_y1]] \
  north [list [list [expr {$core_x0 + $pad_channel}] $north_y0 $mux_x0 $core_y1] \
    [list $mux_x1 $north_y0 [expr {$core_x1 - $pad_channel}] $core_y1]] \
  east [list [list [expr {$core_x1 - $pad_channel}] $core_y0 $core_x1 $core_y1]]]
foreach {side first} {west 0 north 16 east 32} {
  set registers {}
  for {set bit $first} {$bit < $first + 16} {incr bit} {
    lappend registers [capture_register pad_adc_data_$bit]
  }
  make_region capture_$side [dict get $channels $side] $registers
}

# The decision launch registers and dec_clk_reg stay in front of the four
# matched decision pads, so that the forwarded clock and its data leave the
# core side by side. They are found behind the pads' inputs.
proc launch_registers {pad_names} {
  set block [ord::get_db_block]
  set found {}
  foreach pad_name $pad_names {
    set frontier [list [[[$block findInst $pad_name] findITerm c2p] getNet] 0]
    while {[llength $frontier] > 0} {
      set frontier [lassign $frontier net depth]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[lsearch -exact $found $inst] < 0} {
            lappend found $inst
          }
        } elseif {$depth < 3 && [[$inst getMaster] getType] == "CORE"} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] != "NULL"} {
              lappend frontier [$input getNet] [expr {$depth + 1}]
            }
          }
        }
      }
    }
  }
  return $found
}

set decision_pads {pad_dec_data_0 pad_dec_data_1 pad_dec_valid pad_dec_clk}
set launch [launch_registers $decision_pads]
if {[llength $launch] != 4} {
  error "expected 4 launch registers behind the decision pads, found [llength $launch]"
}
lassign [bbox_um [$block findInst pad_dec_data_0]] launch_x0
lassign [bbox_um [$block findInst pad_dec_clk]] - - launch_x1
make_region decision_launch [list [list $launch_x0 $core_y0 $launch_x1 [expr {$core_y0 + $pad_channel}]]] $launch

# The adc_clk and spi_sclk test multiplexers stay beside their pads.
foreach {pattern pad} {*u_adc_clock_mux* pad_adc_clk *u_spi_clock_mux* pad_spi_sclk} {
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "expected one instance matching $pattern, found [llength $muxes]"
  }
  make_region [string trim [string map {* ""} $pattern]] [list [pad_front $pad $pad_channel]] $muxes
}

# READ REGISTERS
# The registers behind each outer SRAM's data outputs are held in its pin
# channel. Left free, the placer pulled some of them round the inner SRAM
# towards their loads, and those outputs then drove up to 127 fF of wire
# against the SRAM's limit of 64 fF (run R1, sign-off electrical check).
dict for {outer gap} $pin_channels {
  set sram [find_sram $outer]
  set registers {}
  set outputs 0
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    incr outputs
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  if {[llength $registers] != $outputs} {
    error "$outer: [llength $registers] registers on $outputs data outputs"
  }
  make_region read_$outer [list $gap] $registers
}

save_stage 2_3_macros
