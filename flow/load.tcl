# Shared by every stage: kit views, the design, constraints

source [file join [file dirname [info script]] config.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Kit and macro views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {![info exists session_corners]} {
    set session_corners {slow fast}
}
define_corners {*}$session_corners
foreach corner $session_corners {
    set libraries [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
    foreach library [concat $libraries $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $library
    }
}

# Constraints
# The timer only warns where a pattern matches nothing, so the warnings of read_sdc are caught
# and any one of them stops the stage.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    if {[regexp {WARNING} $text]} {
        error "$sdc: a constraint matched nothing or was refused"
    }
}

# Procedures of the layout tool's own, for the steps that OpenROAD's commands do not cover
foreach hook $::env(PNR_HOOKS) {
    source $hook
}

# Hold repair with the hold cells alone. Ends below the margin are repaired; with padded 0 the
# ends that meet it are left as they are.
proc repair_hold {margin padded} {
    global hold_cells hold_barred
    set_dont_use $hold_barred
    unset_dont_use $hold_cells
    if {$padded} {
        repair_timing -hold -hold_margin $margin
    } else {
        repair_hold_missed_only $margin
    }
}

# Power recovery on paths with setup slack. Port buffers and chain hop buffers stay, because
# sign-off wants a buffer at every port and a hop's wire must not load a functional output.
proc recover_power {} {
    global recover_paths recover_margin
    set kept [get_cells -quiet {input* output* scan_hop_*}]
    set_dont_touch $kept
    repair_timing -recover_power $recover_paths -setup_margin $recover_margin
    unset_dont_touch $kept
}

# Spares are kept from repair: gates, tie cells and tie nets always, the flops only once the chains
# are ordered on the built tree, since the tree builder and the chain order rewire them.
proc spare_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc keep_spares {stage} {
    set flops_free [expr {$stage in {3_2_spares 3_4_detail 4_1_cts}}]
    foreach inst [spare_cells] {
        set flop [string match *_flop [$inst getName]]
        $inst setDoNotTouch [expr {!($flop && $flops_free)}]
        if {[string match *_tie [$inst getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    [$pin getNet] setDoNotTouch 1
                }
            }
        }
    }
}

proc load_stage {stage} {
    global build place_sdc platform dont_use_cells
    read_db $build/$stage.odb
    keep_spares $stage
    source $platform/setRC.tcl
    spend_slack_on_cost
    # Clock wires are estimated as M5, where the trunks will run, not at the platform's mean.
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    read_constraints $place_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Detailed route, then the nets that left their layer range are routed again with the rest in
# place. The upper clock nets must stay on the clock layers beyond pin access, and a jog the
# router takes through a lower layer is not repaired by more routing iterations.
proc route_detail {args} {
    detailed_route {*}$args
    for {set round 1} {$round <= 3} {incr round} {
        set nets [nets_off_layers]
        if {![llength $nets]} {
            return
        }
        puts "Routed again off their layers, round $round: $nets"
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}$args
    }
    set nets [nets_off_layers]
    if {[llength $nets]} {
        error "Nets still off their layer range after routing again: $nets"
    }
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Slack, limits and area at both corners
proc timing_reports {stage} {
    global build
    file mkdir $build/reports
    set reports $build/reports/$stage
    report_worst_slack -max > $reports.wns.rpt
    report_tns -max >> $reports.wns.rpt
    report_worst_slack -min >> $reports.wns.rpt
    report_tns -min >> $reports.wns.rpt
    report_design_area >> $reports.wns.rpt
    foreach corner {slow fast} {
        report_check_types -corner $corner -max_delay -min_delay > $reports.$corner.checks.rpt
        report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_count 1 -format end > $reports.$corner.setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_count 1 -format end > $reports.$corner.hold.rpt
        report_checks -corner $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports.$corner.setup_paths.rpt
        report_checks -corner $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports.$corner.hold_paths.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
}

# Insertion delay, skew and the mean arrival that the port budgets count from
proc clock_reports {stage} {
    global build
    set reports $build/reports/$stage
    report_clock_latency -digits 1 > $reports.clock.rpt
    report_clock_skew -setup -digits 1 >> $reports.clock.rpt
    report_clock_skew -hold -digits 1 >> $reports.clock.rpt
    set channel [open $reports.clock.rpt a]
    foreach corner {slow fast} {
        puts $channel [format "Mean arrival of clk at %s: %.1f" $corner [mean_clock_arrival clk $corner]]
    }
    close $channel
}
