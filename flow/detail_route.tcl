source flow/common.tcl

load_stage 5_1_grt
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
read_guides $layout_dir/5_1_grt.guide

# ANTENNAS ON GLOBAL ROUTES
# Diodes go in while the rows still have room; the detailed router cures
# what is left with bridges on upper layers.
set reports $layout_dir/reports
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
puts "antenna diodes added on global routes: [llength $diodes]"
check_placement -verbose

# FILL CELLS
# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) next
# to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
  -output_drc $reports/5_2_route_drc.rpt
# ANTENNAS AND MARKERS ON ROUTED WIRES
repair_routed_antennas $reports/5_2_route_drc.rpt
reroute_marked_nets $reports/5_2_route_drc.rpt

set checks [route_checks 5_2_route]
puts $checks
write_report 5_2_route_summary.rpt $checks

save_stage 5_2_route
