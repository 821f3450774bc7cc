# Last repairs on the routed design, timed on extracted parasitics

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage 5_2_detail_route
set_dont_use $repair_dont_use
set reports $build/reports/5_3_eco
set_routing_layers -signal $route_layers -clock $clock_layers
lassign [split $route_layers -] bottom_layer top_layer

proc extracted_timing {spef} {
    global platform place_sdc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_constraints $place_sdc
    set_propagated_clock [all_clocks]
}

# Pins and places of each net, to find the wires that repairs leave stale
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName] [[$pin getInst] getLocation] [[[$pin getInst] getMaster] getName]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

extracted_timing $reports.before.spef
timing_reports 5_3_eco_before

# Repair in one incremental round
set before [net_shapes]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
read_constraints $hold_sdc
set_propagated_clock [all_clocks]
# With scan_en free its buffer tree counts as a net, so slew is repaired there as well.
# Sign-off checks that slew in the functional mode too, where scan_en is held at 0.
repair_design
repair_hold $eco_hold_margin 0
detailed_placement
set after [net_shapes]
set stale 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stale
    }
}
puts "ECO: $stale nets to route again"
global_route -end_incremental
route_detail -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $reports.antenna.rpt

extracted_timing $reports.after.spef
timing_reports 5_3_eco
clock_reports 5_3_eco

save_stage 5_3_eco
