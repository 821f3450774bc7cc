# Detailed route on the global route's guides

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage 5_1_global_route

set reports $build/reports/5_2_detail_route
set_routing_layers -signal $route_layers -clock $clock_layers
lassign [split $route_layers -] bottom_layer top_layer
route_detail -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $reports.antenna.rpt
report_wire_length -summary -detailed_route > $reports.wires.rpt

save_stage 5_2_detail_route
