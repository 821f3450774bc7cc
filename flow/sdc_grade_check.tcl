# Written SDC views against the grade at their corner: tclsh flow/sdc_grade_check.tcl X.MODE.CORNER.sdc ...

set grade_script [file normalize [file join [file dirname [info script]] .. constraints grade.tcl]]
set corner_names {ss slow ff fast}

# Loaded macro cells, which the grade finds by name
set macro_cells {}
if {![info exists ::env(MACRO_LIBS)]} {
    puts "CHECK sdc_grade none: MACRO_LIBS is not set FAIL"
    exit 1
}
foreach library $::env(MACRO_LIBS) {
    set channel [open $library]
    foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)} [read $channel]] {
        lappend macro_cells $cell
    }
    close $channel
}

# Settings as the timer expands them: {object type path edge side} value for each derate, and
# {object max_transition path edge} value for each transition limit
proc option_values {flags options all} {
    set values {}
    foreach option $options {
        if {"-$option" in $flags} {
            lappend values $option
        }
    }
    return [expr {[llength $values] ? $values : $all}]
}

proc split_options {arguments} {
    set flags {}
    set values {}
    foreach argument $arguments {
        if {[string match -* $argument] && ![string is double $argument]} {
            lappend flags $argument
        } else {
            lappend values $argument
        }
    }
    return [list $flags $values]
}

proc record_derate {args} {
    lassign [split_options $args] flags values
    lassign $values factor objects
    if {![llength $objects]} {
        set objects design
        set types [option_values $flags {cell_delay cell_check net_delay} {cell_delay net_delay}]
    } else {
        set types [option_values $flags {cell_delay cell_check} cell_delay]
    }
    foreach object $objects {
        foreach type $types {
            foreach path [option_values $flags {clock data} {clock data}] {
                foreach edge [option_values $flags {rise fall} {rise fall}] {
                    foreach side [option_values $flags {early late} {early late}] {
                        dict set ::settings [list $object $type $path $edge $side] $factor
                    }
                }
            }
        }
    }
}

proc record_transition {args} {
    lassign [split_options $args] flags values
    lassign $values limit objects
    foreach object $objects {
        foreach path [option_values $flags {clock_path data_path} any] {
            foreach edge [option_values $flags {rise fall} {rise fall}] {
                dict set ::settings [list $object max_transition $path $edge] $limit
            }
        }
    }
}

proc lib_cells {args} {
    set cells {}
    foreach pattern [lindex [split_options $args] 1] {
        foreach cell $::macro_cells {
            if {[string match [lindex [split $pattern /] end] $cell]} {
                lappend cells libcell:$cell
            }
        }
    }
    return $cells
}

proc clocks {args} {
    return [lmap name [lindex [split_options $args] 1] { string cat clock: $name }]
}

# Settings made by a script or by a file's lines, in an interpreter that knows only these commands
proc settings_of {script corner clock_names} {
    set ::settings {}
    set interpreter [interp create]
    $interpreter alias set_timing_derate record_derate
    $interpreter alias set_max_transition record_transition
    $interpreter alias get_lib_cells lib_cells
    $interpreter alias get_clocks clocks
    $interpreter alias all_clocks clocks {*}$clock_names
    $interpreter eval {proc current_design {} { return design }}
    $interpreter eval [list set ::env(FLOW_CORNER) $corner]
    $interpreter eval {unset -nocomplain ::env(SIGNOFF_ROLE)}
    $interpreter eval $script
    interp delete $interpreter
    return $::settings
}

proc same {first second} {
    expr {abs($first - $second) < 5e-5}
}

set failed 0
foreach file $argv {
    set name [file tail $file]
    if {![regexp {\.(\w+)\.sdc$} $name -> tag] || ![dict exists $corner_names $tag]} {
        puts "CHECK sdc_grade $name: no corner (ss or ff) in the name FAIL"
        incr failed
        continue
    }
    set corner [dict get $corner_names $tag]

    # The file's clocks and its grade lines
    set channel [open $file]
    set text [read $channel]
    close $channel
    set clock_names [lmap {match clock} [regexp -all -inline -line {^create_clock\s+-name\s+(\S+)} $text] { set clock }]
    set lines [lmap line [split $text \n] {
        if {![regexp {^set_(timing_derate|max_transition)\s} $line]} continue
        set line
    }]

    set grade [settings_of [list source $grade_script] $corner $clock_names]
    set written [settings_of [join $lines \n] $corner $clock_names]
    if {![dict size $grade]} {
        puts "CHECK sdc_grade $name $corner: the grade set nothing FAIL"
        incr failed
        continue
    }

    # Both ways, so that a setting missing from either side counts
    set differences {}
    dict for {key value} $grade {
        if {![dict exists $written $key]} {
            lappend differences "$key: grade $value, not written"
        } elseif {![same $value [dict get $written $key]]} {
            lappend differences "$key: grade $value, written [dict get $written $key]"
        }
    }
    dict for {key value} $written {
        if {![dict exists $grade $key]} {
            lappend differences "$key: written $value, not in the grade"
        }
    }
    foreach difference $differences {
        puts "$name: $difference"
    }
    set status [expr {[llength $differences] ? "FAIL" : "PASS"}]
    puts "CHECK sdc_grade $name $corner [llength $differences] differences in [dict size $grade] settings from [llength $lines] lines $status"
    if {[llength $differences]} {
        incr failed
    }
}
if {![llength $argv]} {
    puts "CHECK sdc_grade none: no file given FAIL"
    exit 1
}
exit [expr {$failed ? 1 : 0}]
