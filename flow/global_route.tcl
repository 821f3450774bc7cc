# Global route: signals on M2 to M7, clock nets above the leaf buffers on M5 to M7

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage 4_3_post_cts
set_dont_use $repair_dont_use

set reports $build/reports/5_1_global_route
set_routing_layers -signal $route_layers -clock $clock_layers

# Clock nets above the leaf buffers
# A net that feeds a clock buffer, inverter or clock gate is above the leaves. The clock layer
# range covers only nets that reach no clock pin, and a clock gate's CLK counts as one, so the
# nets into clock gates would fall to the signal layers. A procedure of the tool hooks
# (PNR_HOOKS) holds these nets to the clock layers.
set block [ord::get_db_block]
set clock_upper_nets {}
set pending {}
foreach port {clk cfg_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set upper 0
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {![$pin isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} continue
        if {[[$pin getMTerm] getName] ni {A CLK}} continue
        set upper 1
        foreach output [[$pin getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$upper} {
        lappend clock_upper_nets [$net getName]
    }
}
puts "Clock nets above the leaf buffers: [llength $clock_upper_nets]"
route_on_layers $clock_upper_nets $clock_layers

set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $reports.congestion.rpt -congestion_iterations 100

# Antennas
# The kit's LEF states no antenna rules, so the check is expected to come back empty.
if {[check_antennas -report_file $reports.antenna.rpt] > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $reports.antenna.rpt
}

# Repair on the routed estimate: setup in the functional mode, then hold with the test pins free
estimate_parasitics -global_routing
read_constraints $place_sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
recover_power
read_constraints $hold_sdc
set_propagated_clock [all_clocks]
# With scan_en free its buffer tree counts as a net, so slew is repaired there as well.
# Sign-off checks that slew in the functional mode too, where scan_en is held at 0.
repair_design
repair_hold $hold_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement -verbose

# Functional mode at both corners
estimate_parasitics -global_routing
read_constraints $place_sdc
set_propagated_clock [all_clocks]
timing_reports 5_1_global_route
clock_reports 5_1_global_route
report_wire_length -summary -global_route > $reports.wires.rpt

save_stage 5_1_global_route
