# Arcs of the aged slow-corner model against the routed block's own timing, for the release record

set session_corners slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set views $build/views
set model $views/khella_du_ss_aged.lib
set model_constraints $views/model_constraints/func.sdc

read_db $build/6_final.odb
source $platform/setRC.tcl
read_spef $build/6_final.spef
read_constraints $model_constraints
set_propagated_clock [all_clocks]

# One input of each core interface and the register port, one output of rename/map and retire
set inputs {dec_valid cmp_valid[0] cfg_req}
set outputs {ren_valid[0] ret_valid[0]}

set channel [open $model_constraints]
regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} [read $channel] -> port_load
close $channel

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

# A table's value at zero transition on every pin and, where it has one, at the port load
proc table_value {table} {
    set template [dict get $::templates [dict get $table template]]
    set rows [dict get $table rows]
    foreach key {index_1 index_2} variable {variable_1 variable_2} {
        if {![dict exists $template $key]} continue
        if {[string match *transition [dict get $template $variable]] && [lindex [dict get $template $key] 0] != 0} {
            error "model: table [dict get $table template] starts at a transition above 0"
        }
    }
    set values [lindex $rows 0]
    if {[llength $rows] == 1 && [dict get $template variable_1] eq "total_output_net_capacitance"} {
        set loads [dict get $template index_1]
    } elseif {[dict exists $template variable_2] && [dict get $template variable_2] eq "total_output_net_capacitance"} {
        set loads [dict get $template index_2]
    } else {
        return [lindex $values 0]
    }
    for {set index 1} {$index < [llength $loads] - 1 && [lindex $loads $index] < $::port_load} {incr index} {}
    set low [lindex $loads $index-1]
    set high [lindex $loads $index]
    set share [expr {($::port_load - $low) / ($high - $low)}]
    return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
}

# The worst of the rise and fall tables of the matching groups
proc model_figure {pin type early tables pick} {
    set figures {}
    foreach arc [model_arcs $pin] {
        if {[dict get $arc type] ne $type || [dict get $arc early] != $early} continue
        foreach table $tables {
            if {[dict exists $arc $table]} {
                lappend figures [table_value [dict get $arc $table]]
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
    regexp -line {^\s*(\S+)\s+\S+\s+clock uncertainty} $text -> uncertainty
    regexp -line {^\s*(\S+)\s+data arrival time} $text -> arrival
    regexp -line {^\s*(\S+)\s+data required time} $text -> required
    return [list [lindex $edges 1] [lindex $edges end] $port_time $uncertainty $arrival $required]
}

proc through_banks {text} {
    regexp {fakeregfile_64x64} $text
}

set rows {}
foreach pin $inputs {
    foreach {check delay table_type} {setup max setup_rising hold min hold_rising} {
        set text [path_report -from [get_ports $pin] -path_delay $delay]
        lassign [path_times $text $pin] launch capture port_time uncertainty arrival required
        set data [expr {$arrival - $port_time}]
        set clock [expr {$required - $capture - $uncertainty}]
        set block [expr {$check eq "setup" ? $data - $clock : $clock - $data}]
        set modelled [model_figure $pin $table_type 0 {rise_constraint fall_constraint} max]
        lappend rows [list "$pin $check" $modelled $block [through_banks $text]]
    }
}
foreach pin $outputs {
    foreach {check delay early pick} {"clock to output, late" max 0 max "clock to output, early" min 1 min} {
        set text [path_report -to [get_ports $pin] -path_delay $delay]
        lassign [path_times $text $pin] launch capture port_time uncertainty arrival required
        set block [expr {$arrival - $launch}]
        set modelled [model_figure $pin rising_edge $early {cell_rise cell_fall} $pick]
        lappend rows [list "$pin $check" $modelled $block [through_banks $text]]
    }
}

foreach clock {clk cfg_clk} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 3
    set text [sta::redirect_string_end]
    if {![regexp "rise -> rise\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\\s*\\n" $text -> early late]} {
        error "block: no latency of $clock"
    }
    foreach {check type block} [list "insertion, late" max_clock_tree_path $late "insertion, early" min_clock_tree_path $early] {
        lappend rows [list "$clock $check" [model_figure $clock $type 0 cell_rise max] $block 0]
    }
}

# Report
set report [open $views/khella_du_ss_aged.compare.txt w]
foreach channel [list stdout $report] {
    puts $channel "Model khella_du_ss_aged against the routed block at SS, aged, zero input transition, $port_load fF load (ps)"
    puts $channel [format "%-36s %9s %9s %9s  %s" Arc Model Block Difference Note]
    foreach row $rows {
        lassign $row arc modelled block banks
        set note [expr {$banks ? "estimate: through a bank's typical view" : ""}]
        puts $channel [format "%-36s %9.1f %9.1f %9.1f  %s" $arc $modelled $block [expr {$modelled - $block}] $note]
    }
}
close $report
