source flow/common.tcl

load_stage 3_2_place
read_timing_views
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Vectorless estimate at an input activity of 0.1, ahead of the workload's own
# figure from sign-off
set_power_activity -input -activity 0.1
set reports $layout_dir/reports
report_power > $reports/ir_power.rpt

# SOURCES
# One feed point on each core supply pad, as written by the grid stage
set sources [dict create VDD {} VSS {}]
set feeds [open $reports/supply_pads.txt]
foreach line [split [read $feeds] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 5} {
    continue
  }
  lassign $line pad net layer x y
  dict lappend sources $net "$x, $y, 10, [expr {$net == "VDD" ? 1.2 : 0.0}]"
}
close $feeds

# DROP AND CURRENT
foreach net {VDD VSS} {
  set source_file $reports/ir_[string tolower $net].src
  set out [open $source_file w]
  puts $out [join [dict get $sources $net] "\n"]
  close $out
  analyze_power_grid -net $net -vsrc $source_file -enable_em \
    -em_outfile $reports/ir_[string tolower $net]_current.csv \
    -voltage_file $reports/ir_[string tolower $net]_voltage.csv
}

# Largest current on each layer and via level, in mA
set summary [open $reports/ir_current.rpt w]
puts $summary "# net, layer or via level, largest current in mA (vectorless, 1.0 x)"
foreach net {VDD VSS} {
  set largest [dict create]
  set csv [open $reports/ir_[string tolower $net]_current.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    set from [lindex $fields 0]
    set to [lindex $fields 3]
    set key [expr {$from == $to ? $from : "$from-$to"}]
    set current [expr {abs([lindex $fields 6]) * 1000.0}]
    if {![dict exists $largest $key] || [dict get $largest $key] < $current} {
      dict set largest $key $current
    }
  }
  close $csv
  dict for {key current} $largest {
    puts $summary [format "%s %-22s %8.3f" $net $key $current]
  }
}
close $summary
