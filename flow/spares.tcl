set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER
# Cell name, master and the tie net of each input. The flop's reset is tied
# inactive and its clock low. The low inputs are split over two tie cells,
# so that no tie drives more than the kit's fanout limit of 8 pins.
set cluster {
  flop    sg13g2_sdfrbp_1 {D low_0 SCD low_0 SCE low_0 CLK low_0 RESET_B high}
  tiehi   sg13g2_tiehi    {}
  tielo_0 sg13g2_tielo    {}
  mux2    sg13g2_mux2_1   {A0 low_0 A1 low_0 S low_0}
  nand2_0 sg13g2_nand2_2  {A high B high}
  nand2_1 sg13g2_nand2_2  {A high B high}
  nor2_0  sg13g2_nor2_2   {A low_1 B low_1}
  nor2_1  sg13g2_nor2_2   {A low_1 B low_1}
  tielo_1 sg13g2_tielo    {}
  inv_0   sg13g2_inv_2    {A low_1}
  inv_1   sg13g2_inv_2    {A low_1}
  buf_0   sg13g2_buf_2    {A low_1}
  buf_1   sg13g2_buf_2    {A low_1}
}
set tie_outputs {high {tiehi L_HI} low_0 {tielo_0 L_LO} low_1 {tielo_1 L_LO}}

set pitch [expr {round(160.0 * $dbu)}]
set cluster_width [expr {round(24.0 * $dbu)}]   ;# 50 sites
set cluster_rows 3

# ROWS
# The rows are cut around every SRAM, so a cluster that lies on rows over
# its whole box clears the SRAMs and their halos.
set row_spans [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# KEEP-OUTS
# Regions hold the port, read and launch registers. The pin channels, their
# exits and the pad channels behind the stacks were blockages for global
# placement, and the placement stage keeps their boxes in channel_boxes
# once it has removed them.
set keep_outs $channel_boxes
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# GRID
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {([$core xMax] - $core_x0) / $pitch}]
set lines [expr {([$core yMax] - $core_y0) / $pitch}]
set first_x [expr {$core_x0 + (([$core xMax] - $core_x0) - ($columns - 1) * $pitch) / 2}]
set first_y [expr {$core_y0 + (([$core yMax] - $core_y0) - ($lines - 1) * $pitch) / 2}]

set placed 0
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} {
    incr placed
  }
}
set spare_cells {}
set clusters 0
set kinds [dict create]

for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set centre_x [expr {$first_x + $column * $pitch}]
    set centre_y [expr {$first_y + $line * $pitch}]
    set x0 [expr {$core_x0 + round(($centre_x - $cluster_width / 2 - $core_x0) / double($site_width)) * $site_width}]
    set y0 [expr {$core_y0 + round(($centre_y - $cluster_rows * $row_height / 2 - $core_y0) / double($row_height)) * $row_height}]
    set x1 [expr {$x0 + $cluster_width}]
    set y1 [expr {$y0 + $cluster_rows * $row_height}]

    set free 1
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        set free 0
      }
    }
    for {set row 0} {$row < $cluster_rows && $free} {incr row} {
      set y [expr {$y0 + $row * $row_height}]
      set covered 0
      if {[dict exists $row_spans $y]} {
        foreach span [dict get $row_spans $y] {
          if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
            set covered 1
          }
        }
      }
      set free $covered
    }
    if {!$free} {
      continue
    }

    # Tie nets first, then the cells packed row by row with one free site
    # between neighbours. The cells are fixed where they go in, so that each
    # cluster stays whole at its grid point.
    set prefix spare_${column}_${line}
    set nets [dict create]
    foreach tie [dict keys $tie_outputs] {
      dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
    }
    set x $x0
    set y $y0
    foreach {name master_name inputs} $cluster {
      set master [$db findMaster $master_name]
      set width [$master getWidth]
      if {$x + $width > $x1} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      foreach {pin tie} $inputs {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      $inst setOrient [dict get $row_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + $site_width}]
      lappend spare_cells $inst
      dict incr kinds $master_name
    }
    dict for {tie output} $tie_outputs {
      lassign $output name pin
      [[$block findInst ${prefix}_$name] findITerm $pin] connect [dict get $nets $tie]
    }
    incr clusters
  }
}
if {$clusters == 0} {
  error "no spare cluster fits the logic area"
}
global_connect

# Repair would otherwise split the tie nets and move their tie cells.
# The flops stay free, because a dont_touch flop stops the tree builder
# even with its clock tied.
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    set_dont_touch [$net getName]
  }
}

puts "spare cells: $clusters clusters on a $columns x $lines grid of [expr {$pitch / double($dbu)}] um,\
  [llength $spare_cells] cells beside $placed standard cells"
dict for {master_name count} $kinds {
  puts [format "spare cells: %-16s %4d" $master_name $count]
}
