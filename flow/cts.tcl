# Clock tree from the west-centre entry, trunks on M5 to M7

source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_detail

set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -apply_ndr $cts_ndr -sink_clustering_buffer $cts_leaf_buffer
set ::clock_tree_built 1

detailed_placement
check_placement -verbose

# Tree as built, before any timing repair, with port budgets from its mean arrival
estimate_parasitics -placement
read_constraints $place_sdc
set_propagated_clock [all_clocks]
timing_reports 4_1_cts
clock_reports 4_1_cts

save_stage 4_1_cts
