source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

# OUTLINE
# The pad ring leaves a 1600 um opening inside its 180 um corners. The core
# takes 3166 sites and 401 rows of it, 40 um from the ring at the sides,
# 42.88 um at the bottom and 41.34 um at the top for the core ring. Its
# lower edge lies on a multiple of the row height.
initialize_floorplan -site CoreSite \
  -die_area {0 0 2240 2240} \
  -core_area {360 362.88 1879.68 1878.66}

# TRACKS
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 take the
# cells' own pitches of 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

save_stage 2_1_floorplan
