# Clock tree from the west-centre entry, trunks on M5 to M7

source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_detail

set_routing_layers -signal $route_layers -clock $clock_layers
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -apply_ndr $cts_ndr -sink_clustering_buffer $cts_leaf_buffer
set ::clock_tree_built 1

# Clock buffers over the transition target take the next stronger buffer of the tree's list,
# in rounds, since a stronger buffer loads the net above it more.
proc size_clock_buffers {target} {
    global cts_buffers
    set changed {}
    for {set round 1} {$round <= 4} {incr round} {
        set resized 0
        foreach cell [get_cells -quiet clkbuf_*] {
            set master [get_property [get_property $cell liberty_cell] name]
            set index [lsearch -exact $cts_buffers $master]
            if {$index < 0 || $index == [llength $cts_buffers] - 1} continue
            set slew [get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max]
            if {$slew eq "" || $slew <= $target} continue
            set name [get_full_name $cell]
            replace_cell $name [lindex $cts_buffers [expr {$index + 1}]]
            dict set changed $name [lindex $cts_buffers [expr {$index + 1}]]
            incr resized
        }
        puts "Clock buffers over $target ps at round $round: $resized resized"
        if {!$resized} break
    }
    dict for {name master} $changed {
        set slew [get_property [get_pins $name/Y] slew_max]
        puts [format "Clock buffer %s now %s, %.1f ps" $name $master $slew]
    }
}
estimate_parasitics -placement
read_constraints $place_sdc
set_propagated_clock [all_clocks]
size_clock_buffers $cts_slew_target

detailed_placement
check_placement -verbose

# Tree as built, before any timing repair, with port budgets from its mean arrival
estimate_parasitics -placement
read_constraints $place_sdc
set_propagated_clock [all_clocks]
timing_reports 4_1_cts
clock_reports 4_1_cts

save_stage 4_1_cts
