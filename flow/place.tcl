source flow/common.tcl

load_stage 3_1_stitch
read_timing_views
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# Repair must never use a pad as a buffer, nor add clock gates or hold cells.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# GLOBAL PLACEMENT
# The RLS engine's cells keep a free site on each side. At the target
# density its multiplier arrays left too few vertical tracks for their own
# wires and for the profile's nets to the DFE bank that cross it. The
# register file, where the SRAM read words and every setting meet, gets two
# sites and the profile unit one: at the 2,240 um outline the two held the
# worst overflow of the core. Each snapshot unit gets one site, because its
# write and read words pack the strip along its buffer's pin edge.
foreach {unit sites} {u_rls 1 u_regs 2 u_profile 1 u_snapshot0 1 u_snapshot1 1 u_snapshot2 1} {
  set cells [get_cells u_core.$unit.*]
  if {[llength $cells] == 0} {
    error "no cells under u_core.$unit to pad"
  }
  set_placement_padding -instances $cells -left $sites -right $sites
}

# Congestion is aimed at 0.85 of the tracks, because the clock tree and hold
# repair add their wires after placement. At a density of 0.68 the centre
# kept one or two gcell edges a track over after hold repair, and at 0.64
# two edges stayed a track over once the gates' trees and the spare cells
# came in, so the cells are spread to 0.62.
set_layer_adjustments
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 \
  -skip_initial_place -density 0.62

# SRAM READ REGISTERS
# At 6.666 ns the SRAM's clock to output (5.26 to 5.57 ns at the slow
# corner) leaves about 0.6 ns for the wire into its read register, so each
# register is put at the data pin that feeds it, 20 um out from the macro
# edge, and the legalizer below seats it. Global placement had drawn the
# snapshot stores' registers up to 640 um towards their loads (run F2). At
# 12 um, just beyond the 10 um row cut, the registers crowded the gcells
# along the inner rows' pin edges, and global route overflowed there by a
# track (run F4).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_gap [expr {round(20.0 * $dbu)}]
set read_registers {}
foreach macro [find_master_insts RM_IHPSG13_*] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    # Timing-driven placement may have put buffers or pairs of inverters on
    # the way, which go to the register's place too.
    set nets [list [$iterm getNet]]
    set registers {}
    set buffers {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set master_name [[$inst getMaster] getName]
        if {![$sink isInputSignal]} {
          continue
        } elseif {[string match sg13g2_*df* $master_name]} {
          lappend registers $inst
        } elseif {[string match sg13g2_buf_* $master_name]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master_name]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $registers] != 1} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives [llength $registers] registers, not one"
    }
    set register [lindex $registers 0]
    set master [$register getMaster]
    set pin [$iterm getBBox]
    # Along the edge the register stays within the macro's span, clear of
    # the wires that pass the macro's ends.
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {[$pin xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $read_gap}]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $read_gap - [$master getWidth]}]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set y [expr {[$box yMax] + $read_gap}]
    } else {
      set y [expr {[$box yMin] - $read_gap - [$master getHeight]}]
    }
    foreach inst [list $register {*}$buffers] {
      $inst setLocation $x $y
    }
    lappend read_registers $register
  }
}
if {[llength $read_registers] != 3 * 48 + 4 * 64 + 32} {
  error "placed [llength $read_registers] SRAM read registers, not 432"
}
puts "SRAM read registers placed at their pins: [llength $read_registers]"

# The legalizer takes the partial blockages of the pin channels and their
# exits (40%) and of the pad channels behind the stacks (20%) as full
# blockages, and failed on the read registers held in the pin channels.
# Global placement has kept to the density by now, so the blockages go.
set channels 0
set channel_boxes {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[lsearch -exact {20 40} [expr {round([$blockage getMaxDensity])}]] >= 0} {
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    incr channels
  }
}
if {$channels != 12} {
  error "found $channels pin channel, exit and pad channel blockages, not 12"
}

# REPAIR
set_repair_config
estimate_parasitics -placement
repair_design

# TIE CELLS OF THE OUTER SRAMS
# Repair gives each constant SRAM input a tie cell of its own at the pin.
# The pin channel of an outer SRAM is the region of its read registers, so
# the legalizer took those ties out of it and past the inner SRAM, whose
# Metal5 their wires then crossed beside its own pins. In the 128-node
# layout one such wire ended 0.2 um from the inner SRAM's A_BIST_BM[23],
# and the router had not closed that spacing marker after 150 iterations.
# Each tie joins its SRAM's region and is put at its pin like the read
# registers.
set channel_ties 0
foreach macro [find_master_insts RM_IHPSG13_*] {
  if {![regexp {([^./]+)[./]u_macro$} [$macro getName] -> wrapper]} {
    error "no wrapper name in [$macro getName]"
  }
  set group [$block findGroup read_$wrapper]
  if {$group == "NULL"} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set tie [$driver getInst]
      set master [$tie getMaster]
      if {![$driver isOutputSignal] || ![string match sg13g2_tie* [$master getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      if {[$pin xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $read_gap}]
      } elseif {[$pin xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $read_gap - [$master getWidth]}]
      } elseif {[$pin yMax] >= [$box yMax]} {
        set y [expr {[$box yMax] + $read_gap}]
      } else {
        set y [expr {[$box yMin] - $read_gap - [$master getHeight]}]
      }
      $tie setLocation $x $y
      $group addInst $tie
      incr channel_ties
    }
  }
}
puts "tie cells of the outer SRAMs held in their pin channels: $channel_ties"

# The scan enable reaches every flop and clock gate, so its tree of buffers
# and inverters is reported.
proc buffer_tree {net depth} {
  set loads 0
  set cells 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      lassign [buffer_tree [[$inst findITerm $output] getNet] [expr {$depth + 1}]] below_loads below_cells below_depth
      incr loads $below_loads
      incr cells [expr {$below_cells + 1}]
      set deepest [expr {max($deepest, $below_depth)}]
    } else {
      incr loads
    }
  }
  return [list $loads $cells $deepest]
}
set scan_enable [[[[ord::get_db_block] findInst pad_scan_en] findITerm p2c] getNet]
lassign [buffer_tree $scan_enable 0] loads cells levels
puts "scan_en: $loads loads behind $cells buffers and inverters in $levels levels"

# DETAILED PLACEMENT
# The read registers stay where the legalizer seats them.
detailed_placement
foreach register $read_registers {
  $register setPlacementStatus FIRM
}
improve_placement

# Setup repair on the legal placement sizes, buffers and rebuilds cones of
# logic (PLACE_REPAIR_ARGS, tools/), and the placed netlist is proved
# against the RTL. The routed
# repair can only size cells, and the routed wires took 0.3 ns more than
# the global routes promised in the RLS multipliers (run F5), so setup is
# built here with that much in hand. The level sets it: in the 128-node
# layout the routed wires took 0.25 ns more than global route had promised,
# and 0.3 ns left -0.13 ns after the routed repair (run N1), so it takes
# 0.5 ns.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap {*}$::env(PLACE_REPAIR_ARGS) -setup_margin $::env(PLACE_SETUP_MARGIN)

# SPARE CELLS
# Spares go in after the chains are stitched and before the clock tree, so
# they join neither. They also follow setup repair, so that repair works on
# the logic as global placement left it, and the legalizer below moves the
# logic off them.
source flow/spares.tcl

detailed_placement
check_placement -verbose

# REPORTS
set reports $layout_dir/reports
estimate_parasitics -placement
report_design_area > $reports/3_2_place_area.rpt
report_worst_slack -max > $reports/3_2_place_slack.rpt
report_tns -max >> $reports/3_2_place_slack.rpt
report_worst_slack -min >> $reports/3_2_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $reports/3_2_place_paths.rpt
report_design_area
report_worst_slack -max
report_tns -max

save_stage 3_2_place
write_verilog -remove_cells {bondpad_70x70 fusilier_pad_bridge sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400
  sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $layout_dir/3_2_place.v
