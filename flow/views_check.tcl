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
    if {abs($value - $reference) > 0.01} {
      incr apart
    }
  }
}
lappend lines "$apart of [expr {2 * [llength $arcs]}] arcs differ from flat timing by more than 0.01 ns"
puts [join $lines \n]
if {$missing > 0} {
  puts "FAIL $missing arcs missing, corner $corner_name"
  exit 1
}
puts "all [expr {2 * [llength $arcs]}] arcs found, corner $corner_name"
