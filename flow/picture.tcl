source flow/common.tcl

read_physical_views
read_def $::env(PICTURE_DEF)

# Fill cells of a routed layout hide the signal wires.
if {[info exists ::env(PICTURE_HIDE_FILL)]} {
  foreach inst [find_master_insts sg13g2_fill_*] {
    odb::dbInst_destroy $inst
  }
}

# The supply grid is hidden, because it covers the cells.
save_image -resolution 2.4 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
