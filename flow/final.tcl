source flow/common.tcl

load_stage 6_3_antenna

# FINAL VIEWS
# The netlist leaves out cells with no logic: fill, the pad ring's fillers,
# corners, bond pads and their bridges.
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
write_verilog -remove_cells {bondpad_70x70 fusilier_pad_bridge sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400
  sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $layout_dir/6_final.v
