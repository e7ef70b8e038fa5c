# The routed design is timed as for its timing model, with the corner's
# SPEF from the views.
set ::env(VIEWS_STEP) timing
source flow/views.tcl

# Each arc names the port, the clock port of the model's arc, its kind and,
# for outputs, the clock that launches the data in the flat design.
set arcs {
  {adc_data[0] adc_clk setup adc_clk}
  {adc_data[0] adc_clk hold adc_clk}
  {spi_mosi spi_sclk setup spi_sclk}
  {spi_mosi spi_sclk hold spi_sclk}
  {dec_data[0] core_clk late dec_div_clk}
  {dec_data[0] core_clk early dec_div_clk}
  {spi_miso spi_sclk late spi_sclk}
  {spi_miso spi_sclk early spi_sclk}
}

proc point_arrival {path_end index} {
  return [get_property [lindex [get_property $path_end points] $index] arrival]
}

# FLAT TIMING
# Setup and hold are given at the ports, against the clock edge at the clock
# port, and without clock uncertainty, as the model gives them. Clock to
# output counts from the launching edge.
set flat [dict create]
foreach arc $arcs {
  lassign $arc port clock kind launch
  foreach edge {rise fall} {
    set options [list -${edge}_from [get_ports $port] -rise_to [get_clocks $clock]]
    if {$kind in {late early}} {
      set options [list -from [get_clocks $launch] -${edge}_to [get_ports $port]]
    }
    set side [expr {$kind in {setup late} ? "max" : "min"}]
    set path_end [lindex [find_timing_paths {*}$options -path_delay $side -group_path_count 1] 0]
    if {$path_end eq ""} {
      continue
    }
    set delay [expr {[point_arrival $path_end end] - [point_arrival $path_end 0]}]
    set margin [expr {1e9 * [$path_end margin]}]
    set latency [expr {1e9 * [$path_end target_clk_delay]}]
    set crpr [expr {1e9 * [$path_end check_crpr]}]
    switch $kind {
      setup {set value [expr {$delay + $margin - $latency - $crpr}]}
      hold {set value [expr {$margin + $latency - $crpr - $delay}]}
      default {set value [point_arrival $path_end end]}
    }
    dict set flat "$port $clock $kind $edge" $value
  }
}

# MODEL
# An instance of the abstract, with the model read for it, stands beside the
# flat design on nets of its own. Its inputs have no driver, which gives the
# ideal slew that the flat ports have without a driving cell, and each
# output carries the load of its port.
set corner_name $::env(VIEWS_CORNER)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIBERTY)
set master [[ord::get_db] findMaster $top]

# ABSTRACT PINS
set absent {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL" || [llength [$mterm getMPins]] == 0} {
    lappend absent [$bterm getName]
  }
}
if {[llength $absent] > 0} {
  puts "FAIL the abstract has no pin for [llength $absent] ports: $absent"
  exit 1
}
puts "abstract: [llength [$block getBTerms]] ports, each with a pin"

# BOND-PAD PINS
# Every bond pad on a port's net must be a pin of that port on the pad's
# top metal, with no obstruction of that layer over the pin or within its
# spacing (pin_clearance) of it.
set dbu [$block getDbUnitsPerMicron]
set pad_pins [bond_pad_pins $block]
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set unpinned {}
set covered_pads {}
set crowded_pads {}
set pad_layers {}
foreach pad_pin $pad_pins {
  lassign $pad_pin port layer rect
  set pad_layers [lsort -unique [concat $pad_layers $layer]]
  set found 0
  set mterm [$master findMTerm $port]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign $rect x1 y1 x2 y2
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1
            && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    lappend unpinned $port
  }
  if {![dict exists $obstructions $layer]} {
    continue
  }
  set clearance [grow_rect $rect [pin_clearance $layer $rect]]
  foreach obstruction [dict get $obstructions $layer] {
    if {[rects_overlap $rect $obstruction]} {
      lappend covered_pads $port
    } elseif {[rects_overlap $clearance $obstruction]} {
      lappend crowded_pads $port
    }
  }
}
set faults 0
if {[llength $pad_pins] == 0} {
  puts "FAIL no bond pad on a port's net in the database"
  incr faults
}
if {[llength $unpinned] > 0} {
  puts "FAIL the abstract has no top-metal pin on [llength $unpinned] bond pads: [join [lrange [lsort -unique $unpinned] 0 9] { }]"
  incr faults
}
set covered_pads [lsort -unique $covered_pads]
if {[llength $covered_pads] > 0} {
  puts "FAIL the obstructions cover the top-metal bond-pad pins of [llength $covered_pads] ports: [join [lrange $covered_pads 0 9] { }]"
  incr faults
}
set crowded_pads [lsort -unique $crowded_pads]
if {[llength $crowded_pads] > 0} {
  puts "FAIL the obstructions come within the required spacing of the top-metal bond-pad pins of [llength $crowded_pads] ports: [join [lrange $crowded_pads 0 9] { }]"
  incr faults
}
if {$faults == 0} {
  puts "abstract: [llength $pad_pins] bond-pad pins on [join $pad_layers {, }], each clear of obstructions by its spacing (5 um on TopMetal2)"
}

# ABSTRACT OBSTRUCTIONS
# The obstructions must leave every pin shape of every port open, and cover
# the rest of what the abstract writer finds occupied, which is written
# afresh here for reference.
set reference_lef $views_dir/logs/abstract_reference_$corner_name.lef
write_abstract_lef -bloat_occupied_layers $reference_lef
set occupied [lef_obstructions [read_text $reference_lef] $dbu]
set shapes [port_shapes $block]
set covered {}
dict for {layer pins} $shapes {
  if {![dict exists $obstructions $layer]} {
    continue
  }
  foreach pin $pins {
    lassign $pin port rect
    foreach obstruction [dict get $obstructions $layer] {
      if {[rects_overlap $rect $obstruction] && $port ni $covered} {
        lappend covered $port
      }
    }
  }
}
if {[llength $covered] > 0} {
  puts "FAIL the obstructions cover the pins of [llength $covered] ports: [join [lrange $covered 0 9] { }]"
  incr faults
}
foreach layer [lsort -unique [concat [dict keys $occupied] [dict keys $obstructions]]] {
  set blocked {}
  set holes {}
  set drawn {}
  if {[dict exists $occupied $layer]} {
    set blocked [dict get $occupied $layer]
  }
  if {[dict exists $shapes $layer]} {
    set holes [lmap pin [dict get $shapes $layer] {lindex $pin 1}]
  }
  foreach pad_pin $pad_pins {
    lassign $pad_pin port pad_layer rect
    if {$pad_layer eq $layer} {
      lappend holes [grow_rect $rect [pin_clearance $layer $rect]]
    }
  }
  if {[dict exists $obstructions $layer]} {
    set drawn [dict get $obstructions $layer]
  }
  set open [expr {[rects_area [subtract_rects [subtract_rects $blocked $holes] $drawn]] / double($dbu * $dbu)}]
  set beyond [expr {[rects_area [subtract_rects $drawn $blocked]] / double($dbu * $dbu)}]
  if {$open > 0} {
    puts "FAIL [format %.3f $open] um2 of occupied $layer outside the pins is not obstructed"
    incr faults
  }
  if {$beyond > 0} {
    puts "FAIL [format %.3f $beyond] um2 of $layer obstructions lie outside the occupied area"
    incr faults
  }
}
if {$faults > 0} {
  exit 1
}
puts "abstract: obstructions on [dict size $obstructions] layers, clear of [llength [concat {*}[dict values $shapes]]] pin shapes, over all other occupied area"

set model [odb::dbInst_create $block $master u_views_model]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    set net [odb::dbNet_create $block "u_views_model/[$mterm getName]"]
    [$model findITerm [$mterm getName]] connect $net
  }
}
foreach port [get_ports -filter "direction == output" *] {
  set load [expr {1e12 * [sta::port_ext_pin_cap $port max]}]
  set_load $load [get_nets "u_views_model/[get_full_name $port]"]
}

set lines [list "corner $corner_name"]
lappend lines [format "%-12s %-9s %-6s %-5s %9s %9s %9s" port clock kind data flat_ns model_ns delta_ns]
set missing 0
set apart 0
set tolerance 0.01
foreach arc $arcs {
  lassign $arc port clock kind launch
  set role [dict get {setup setup hold hold late "Reg Clk to Q" early "Reg Clk to Q"} $kind]
  set values {rise {} fall {}}
  foreach timing_edge [get_timing_edges -from [get_pins u_views_model/$clock] -to [get_pins "u_views_model/$port"]] {
    if {![string match "* $role" [get_full_name $timing_edge]]} {
      continue
    }
    foreach edge {rise fall} {
      dict lappend values $edge [get_property $timing_edge delay_max_$edge]
    }
  }

  # The model writes the late and the early clock to output as two arcs.
  foreach edge {rise fall} {
    set key "$port $clock $kind $edge"
    set found [dict get $values $edge]
    if {[llength $found] == 0 || ![dict exists $flat $key]} {
      incr missing
      set reference -
      set value -
      if {[dict exists $flat $key]} {
        set reference [format %.3f [dict get $flat $key]]
      }
      if {[llength $found] > 0} {
        set value [format %.3f [lindex $found 0]]
      }
      lappend lines [format "%-12s %-9s %-6s %-5s %9s %9s   MISSING" $port $clock $kind $edge $reference $value]
      continue
    }
    set value [expr {$kind eq "early" ? [tcl::mathfunc::min {*}$found] : [tcl::mathfunc::max {*}$found]}]
    set reference [dict get $flat $key]
    lappend lines [format "%-12s %-9s %-6s %-5s %9.3f %9.3f %+9.3f" $port $clock $kind $edge \
      $reference $value [expr {$value - $reference}]]
    if {abs($value - $reference) > $tolerance} {
      incr apart
    }
  }
}
puts [join $lines \n]

# SUPPLY VOLTAGES
# Each supply of the model must have the voltage that the pads' Liberty of
# the corner gives it, and the I/O supply must agree with the I/O voltage
# in that library's name (3p0V).
set io_library [get_libs sg13g2_io_*]
if {[llength $io_library] != 1} {
  puts "FAIL expected one pad library in the timer, found [llength $io_library]"
  exit 1
}
set io_name [get_name $io_library]
set io_voltages [dict create]
foreach {-> name voltage} [regexp -all -inline {voltage_map *\( *(\w+) *, *([0-9.]+) *\)} [read_text [get_property $io_library filename]]] {
  dict set io_voltages [string tolower $name] $voltage
}
if {![regexp {_[0-9]+p[0-9]+V_([0-9]+)p([0-9]+)V_} $io_name -> whole fraction]} {
  puts "FAIL no I/O voltage in the name $io_name"
  exit 1
}
set io_voltage $whole.$fraction
set model_voltages [regexp -all -inline {voltage_map\("(\w+)", *([0-9.]+)\);} [read_text $::env(VIEWS_LIBERTY)]]
if {[llength $model_voltages] == 0} {
  puts "FAIL no voltage_map in $::env(VIEWS_LIBERTY)"
  exit 1
}
set supplies {}
set wrong 0
foreach {-> name voltage} $model_voltages {
  set key [string tolower $name]
  lappend supplies "$name $voltage"
  if {![dict exists $io_voltages $key]} {
    puts "FAIL supply $name of the model is not in $io_name"
    incr wrong
    continue
  }
  set expected [dict get $io_voltages $key]
  if {abs($voltage - $expected) > 0.005} {
    puts "FAIL voltage_map $name $voltage V, where $io_name gives $expected V"
    incr wrong
  }
  if {$key eq "iovdd" && abs($voltage - $io_voltage) > 0.005} {
    puts "FAIL voltage_map $name $voltage V, where the name $io_name gives $io_voltage V"
    incr wrong
  }
}
if {"IOVDD" ni $model_voltages} {
  puts "FAIL no voltage_map for IOVDD in $::env(VIEWS_LIBERTY)"
  incr wrong
}

set count [expr {2 * [llength $arcs]}]
if {$missing > 0} {
  puts "FAIL $missing arcs missing, corner $corner_name"
}
if {$apart > 0} {
  puts "FAIL $apart of $count arcs differ from flat timing by more than $tolerance ns, corner $corner_name"
}
if {$missing > 0 || $apart > 0 || $wrong > 0} {
  exit 1
}
puts "all $count arcs found and within $tolerance ns of flat timing, corner $corner_name"
puts "supplies: [join $supplies {, }] V, as $io_name gives"
