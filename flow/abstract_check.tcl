# Abstract read back against the pin plan: tclsh flow/abstract_check.tcl LEF [PORT_COUNT]

source [file join [file dirname [info script]] config.tcl]

# {width height}, {pin {use {layer box ...}} ...} and {layer box ...} of the obstructions
proc read_abstract {lef_file} {
    set channel [open $lef_file]
    set size {}
    set pins {}
    set obstructions {}
    set pin ""
    set layer ""
    set in_obstruction 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set pins $pin [list SIGNAL {}]
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line] && $in_obstruction} {
            set in_obstruction 0
        } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use] && $pin ne ""} {
            dict set pins $pin [lreplace [dict get $pins $pin] 0 0 $use]
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            continue
        } elseif {[regexp {^\s*RECT\s+(?:MASK \d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            set box [list $x0 $y0 $x1 $y1]
            if {$in_obstruction} {
                lappend obstructions $layer $box
            } elseif {$pin ne ""} {
                lassign [dict get $pins $pin] use shapes
                dict set pins $pin [list $use [concat $shapes [list $layer $box]]]
            }
        }
    }
    close $channel
    return [list $size $pins $obstructions]
}

proc planned_edge {pin} {
    foreach edge {north east south west} {
        foreach pattern [set ::pins_$edge] {
            if {[string match $pattern $pin]} {
                return $edge
            }
        }
    }
    return ""
}

proc touched_edges {box width height} {
    lassign $box x0 y0 x1 y1
    set tolerance 0.0005
    set edges {}
    if {abs($y1 - $height) < $tolerance} { lappend edges north }
    if {abs($x1 - $width) < $tolerance} { lappend edges east }
    if {abs($y0) < $tolerance} { lappend edges south }
    if {abs($x0) < $tolerance} { lappend edges west }
    return $edges
}

# One line for each difference from the plan, none when the abstract keeps to it
proc abstract_problems {lef_file {port_count ""}} {
    lassign [read_abstract $lef_file] size pins obstructions
    if {![llength $size]} {
        return [list "no SIZE in $lef_file"]
    }
    lassign $size width height
    set problems {}
    set edge_layers [dict create \
        north $::pin_layers_vertical south $::pin_layers_vertical \
        east $::pin_layers_horizontal west $::pin_layers_horizontal]

    # Signal pins on their planned edge and layers
    set signals 0
    set supplies {}
    dict for {pin entry} $pins {
        lassign $entry use shapes
        if {![llength $shapes]} {
            lappend problems "$pin: no shape"
            continue
        }
        if {$use in {POWER GROUND}} {
            dict lappend supplies $use $pin
            foreach {layer box} $shapes {
                if {$layer ni {M8 M9}} {
                    lappend problems "$pin: supply shape on $layer, not on M8 or M9"
                }
            }
            continue
        }
        incr signals
        set edge [planned_edge $pin]
        if {$edge eq ""} {
            lappend problems "$pin: on no edge of the pin plan"
            continue
        }
        foreach {layer box} $shapes {
            if {$edge ni [touched_edges $box $width $height]} {
                lappend problems "$pin: shape on $layer at {$box} is off the $edge edge"
            }
            if {$layer ni [dict get $edge_layers $edge]} {
                lappend problems "$pin: on $layer, where the $edge edge takes [join [dict get $edge_layers $edge] { and }]"
            }
        }
    }
    if {$port_count ne "" && $signals != $port_count} {
        lappend problems "$signals signal pins in the abstract against $port_count signal ports in the design"
    }

    # Supply pins on the grid layers
    foreach use {POWER GROUND} {
        if {![dict exists $supplies $use]} {
            lappend problems "no [string tolower $use] pin"
        }
    }

    # M1 to M7 closed over the whole block, the grid layers open for the top's connections
    set closed {}
    foreach {layer box} $obstructions {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
            lappend closed $layer
        }
        if {$layer in {M8 M9}} {
            lappend problems "obstruction on $layer at {$box}"
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $closed} {
            lappend problems "$layer is not obstructed over the whole block"
        }
    }
    return [lsort -unique $problems]
}

proc check_abstract {lef_file {port_count ""}} {
    set problems [abstract_problems $lef_file $port_count]
    foreach problem $problems {
        puts "abstract: $problem"
    }
    set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
    puts "CHECK abstract_pins [llength $problems] limit 0 $status"
    return [expr {$status eq "PASS"}]
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {![llength $argv]} {
        puts stderr "usage: tclsh flow/abstract_check.tcl LEF \[PORT_COUNT\]"
        exit 2
    }
    exit [expr {[check_abstract {*}$argv] ? 0 : 1}]
}
