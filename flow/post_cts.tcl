# Timing repair on the built tree: setup in the functional mode, hold with the test pins free

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage 4_2_scan_order
set_dont_use $repair_dont_use

# Port budgets follow the tree's mean arrival, so the constraints are read again on its parasitics.
estimate_parasitics -placement
read_constraints $place_sdc
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup -setup_margin $setup_margin
recover_power

# Hold with scan_en free, so that the shift paths get their buffers as well
read_constraints $hold_sdc
set_propagated_clock [all_clocks]
# With scan_en free its buffer tree counts as a net, so slew is repaired there as well.
# Sign-off checks that slew in the functional mode too, where scan_en is held at 0.
repair_design
repair_hold $hold_margin 1

detailed_placement
check_placement -verbose

# Functional mode at both corners
estimate_parasitics -placement
read_constraints $place_sdc
set_propagated_clock [all_clocks]
timing_reports 4_3_post_cts
clock_reports 4_3_post_cts

save_stage 4_3_post_cts
