# Arcs of the aged slow-corner model against the routed block's own timing, for the release record

set session_corners slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set views $build/views
set model_constraints $views/model_constraints/func.sdc

# A changed model can be compared in place of the built one
set model $views/khella_du_ss_aged.lib
set report_file $views/khella_du_ss_aged.compare.txt
if {[info exists ::env(MODEL_LIB)]} {
    set model $::env(MODEL_LIB)
    set report_file $::env(MODEL_REPORT)
}

read_db $build/6_final.odb
source $platform/setRC.tcl
read_spef $build/6_final.spef
read_constraints $model_constraints
set_propagated_clock [all_clocks]

# Points of comparison
# Clock transitions run from a strong clock driver to the 80 ps clock limit. The data
# transitions are set at the compared input only.
set clock_transitions {10 40 80}
set data_transitions {10 40 80}
set inputs {dec_valid cmp_valid[0] cfg_req}
set outputs {ren_valid[0] ret_valid[0]}
set clocks {clk cfg_clk}

set channel [open $model_constraints]
regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} [read $channel] -> port_load
close $channel

# Tolerances
# Every entry must agree within 1 ps, or within the tolerance of a written cause. A cause is
# {arc pattern, clock transitions, tolerance (ps), cause}. No entry of the current build needs one.
set tolerance 1.0
set causes {}

# Model side

set channel [open $model]
set model_lines [split [read $channel] \n]
close $channel

# {name {variable_1 index_1 variable_2 index_2}} of every table template
set templates {}
for {set index 0} {$index < [llength $model_lines]} {incr index} {
    set line [lindex $model_lines $index]
    if {![regexp {lu_table_template\((\S+)\)} $line -> name]} continue
    set template {}
    while {![regexp {^\s*\}} [set line [lindex $model_lines [incr index]]]]} {
        if {[regexp {(variable_\d)\s*:\s*(\w+)} $line -> key value]} {
            dict set template $key $value
        }
        if {[regexp {(index_\d)\s*\("([^"]*)"\)} $line -> key value]} {
            dict set template $key [split $value ,]
        }
    }
    dict set templates $name $template
}

# Lines of one pin's group
proc model_pin {pin} {
    set start [lsearch -exact $::model_lines "    pin(\"$pin\") \{"]
    if {$start < 0} {
        error "model: no pin $pin in $::model"
    }
    set depth 0
    for {set index $start} {$index < [llength $::model_lines]} {incr index} {
        set line [lindex $::model_lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            return [lrange $::model_lines $start $index]
        }
    }
    error "model: pin $pin is not closed"
}

# {timing_type early table {rows} ...} of each timing group of a pin
proc model_arcs {pin} {
    set arcs {}
    set arc {}
    set table ""
    foreach line [model_pin $pin] {
        if {[regexp {^\s*timing\(\)} $line]} {
            if {[dict size $arc]} { lappend arcs $arc }
            set arc [dict create early 0]
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            dict set arc type $type
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            dict set arc related $related
        } elseif {[regexp {sdf_cond} $line]} {
            dict set arc early 1
        } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} {
            dict set arc $table [dict create template $template rows {}]
        } elseif {$table ne "" && [regexp {"} $line]} {
            foreach row [regexp -all -inline {"[^"]*"} $line] {
                dict with arc $table { lappend rows [split [string trim $row \"] ,] }
            }
        }
    }
    if {[dict size $arc]} { lappend arcs $arc }
    return $arcs
}

# The pin's own capacitance, which the timer adds to the load that it drives
proc model_pin_capacitance {pin} {
    foreach line [model_pin $pin] {
        if {[regexp {^\s*capacitance\s*:\s*([0-9.]+)} $line -> capacitance]} {
            return $capacitance
        }
    }
    error "model: no capacitance at $pin"
}

# Position on one axis: the lower index of the enclosing interval and the share beyond it.
# Outside the axis the end interval is extended, as the timer does.
proc axis_position {axis value} {
    if {[llength $axis] == 1} {
        return {0 0.0}
    }
    for {set index 0} {$index < [llength $axis] - 2 && [lindex $axis $index+1] < $value} {incr index} {}
    set low [lindex $axis $index]
    set high [lindex $axis $index+1]
    return [list $index [expr {($value - $low) / double($high - $low)}]]
}

# A table's value at a point {variable value ...}, interpolated on each of its axes
proc table_value {table point} {
    set template [dict get $::templates [dict get $table template]]
    set rows [dict get $table rows]
    set positions {}
    foreach key {index_1 index_2} variable {variable_1 variable_2} {
        if {![dict exists $template $variable]} continue
        set name [dict get $template $variable]
        if {![dict exists $point $name]} {
            error "model: no value for $name in table [dict get $table template]"
        }
        lappend positions [axis_position [dict get $template $key] [dict get $point $name]]
    }
    if {[llength $positions] == 1} {
        lassign [lindex $positions 0] index share
        set values [lindex $rows 0]
        return [expr {[lindex $values $index] + $share * ([lindex $values $index+1] - [lindex $values $index])}]
    }
    lassign [lindex $positions 0] row row_share
    lassign [lindex $positions 1] column column_share
    set corners {}
    foreach step {0 1} {
        set values [lindex $rows $row+$step]
        lappend corners [expr {[lindex $values $column] + $column_share * ([lindex $values $column+1] - [lindex $values $column])}]
    }
    lassign $corners low high
    return [expr {$low + $row_share * ($high - $low)}]
}

# The worst of the rise and fall tables of the matching groups
proc model_figure {pin type early tables pick point} {
    set figures {}
    foreach arc [model_arcs $pin] {
        if {[dict get $arc type] ne $type || [dict get $arc early] != $early} continue
        foreach table $tables {
            if {[dict exists $arc $table]} {
                lappend figures [table_value [dict get $arc $table] $point]
            }
        }
    }
    if {![llength $figures]} {
        error "model: no $type arc at $pin"
    }
    return [tcl::mathfunc::$pick {*}$figures]
}

# Block side

proc path_report {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    if {![regexp {data arrival time} $text]} {
        error "block: no path for report_checks $args"
    }
    return $text
}

# Times of the report's first and last clock edge, arrival at the port, uncertainty, arrival and required time
proc path_times {text pin} {
    set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(\S+)\s+[v^]\s+(\S+) \((?:in|out)\)\s*$} $line -> time name] && $name eq $pin} {
            set port_time $time
        }
    }
    if {![info exists port_time]} {
        error "block: no arrival at $pin in the path report"
    }
    regexp -line {^\s*(\S+)\s+\S+\s+clock uncertainty} $text -> uncertainty
    regexp -line {^\s*(\S+)\s+data arrival time} $text -> arrival
    regexp -line {^\s*(\S+)\s+data required time} $text -> required
    return [list [lindex $edges 1] [lindex $edges end] $port_time $uncertainty $arrival $required]
}

proc through_banks {text} {
    regexp {fakeregfile_64x64} $text
}

# Rows of {arc, clock transition, second point, model, block, through a bank}
set rows {}
foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition [get_ports $clocks]

    # Setup and hold of the inputs
    foreach pin $inputs {
        foreach data_transition $data_transitions {
            set_input_transition $data_transition [get_ports $pin]
            set point [dict create related_pin_transition $clock_transition constrained_pin_transition $data_transition]
            foreach {check delay table_type} {setup max setup_rising hold min hold_rising} {
                set text [path_report -from [get_ports $pin] -path_delay $delay]
                lassign [path_times $text $pin] launch capture port_time uncertainty arrival required
                set data [expr {$arrival - $port_time}]
                set clock [expr {$required - $capture - $uncertainty}]
                set block [expr {$check eq "setup" ? $data - $clock : $clock - $data}]
                set modelled [model_figure $pin $table_type 0 {rise_constraint fall_constraint} max $point]
                lappend rows [list "$pin $check" $clock_transition "$data_transition ps" $modelled $block [through_banks $text]]
            }
        }
        set_input_transition 0 [get_ports $pin]
    }

    # Clock to output at the port load
    foreach pin $outputs {
        set load [expr {$port_load + [model_pin_capacitance $pin]}]
        set point [dict create input_net_transition $clock_transition total_output_net_capacitance $load]
        foreach {check delay early pick} {"clock to output, late" max 0 max "clock to output, early" min 1 min} {
            set text [path_report -to [get_ports $pin] -path_delay $delay]
            lassign [path_times $text $pin] launch capture port_time uncertainty arrival required
            set block [expr {$arrival - $launch}]
            set modelled [model_figure $pin rising_edge $early {cell_rise cell_fall} $pick $point]
            lappend rows [list "$pin $check" $clock_transition "$port_load fF" $modelled $block [through_banks $text]]
        }
    }

    # Insertion delay to the registers
    set point [dict create input_net_transition $clock_transition]
    foreach clock $clocks {
        sta::redirect_string_begin
        report_clock_latency -clock [get_clocks $clock] -digits 3
        set text [sta::redirect_string_end]
        if {![regexp "rise -> rise\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\\s*\\n" $text -> early late]} {
            error "block: no latency of $clock"
        }
        foreach {check type block} [list "insertion, late" max_clock_tree_path $late "insertion, early" min_clock_tree_path $early] {
            set modelled [model_figure $clock $type 0 cell_rise max $point]
            lappend rows [list "$clock $check" $clock_transition "" $modelled $block 0]
        }
    }
}

# Judgement
# An entry passes within the tolerance, or within that of the first cause that names it.
proc entry_cause {arc clock_transition} {
    foreach cause $::causes {
        lassign $cause pattern transitions limit text
        if {[string match $pattern $arc] && $clock_transition in $transitions} {
            return [list $limit $text]
        }
    }
    return [list $::tolerance ""]
}

set failed 0
set worst 0.0
set judged {}
foreach row $rows {
    lassign $row arc clock_transition second modelled block banks
    set difference [expr {$modelled - $block}]
    lassign [entry_cause $arc $clock_transition] limit cause
    set status ok
    if {abs($difference) > $limit} {
        set status FAIL
        incr failed
    }
    if {$banks} {
        set cause [string trim "$cause estimate: through a bank's typical view"]
    }
    set worst [expr {max($worst, abs($difference))}]
    lappend judged [list $arc $clock_transition $second $modelled $block $difference $limit $status $cause]
}

# Report
set report [open $report_file w]
foreach channel [list stdout $report] {
    puts $channel "Model [file tail $model] against the routed block at SS, aged (ps)"
    puts $channel [format "%-36s %6s %9s %9s %9s %10s %6s %-5s %s" Arc Clock "Data/load" Model Block Difference Limit "" Cause]
    foreach entry $judged {
        lassign $entry arc clock_transition second modelled block difference limit status cause
        puts $channel [format "%-36s %6s %9s %9.1f %9.1f %10.2f %6.1f %-5s %s" \
            $arc $clock_transition $second $modelled $block $difference $limit $status $cause]
    }
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    puts $channel [format "CHECK model_arcs %d compared, worst %.1f ps, %d over their limit %s" \
        [llength $judged] $worst $failed $verdict]
}
close $report
if {$failed} {
    exit 1
}
