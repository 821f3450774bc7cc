# First global placement, before the chains are stitched

source [file join [file dirname [info script]] load.tcl]
load_stage 2_6_grid

global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow $place_keep_resize

save_stage 3_1_global
