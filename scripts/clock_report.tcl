# Clock insertion delay, transition on the clock paths and clock routing by layer

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

set layout [setting CLOCK_LAYOUT]
set sdc [setting CLOCK_SDC constraints/func.sdc]
set limits_file [setting CLOCK_LIMITS scripts/checks.limits]
set work [setting CLOCK_WORK build/checks/clock_report]
file mkdir $work
set failures 0

proc check {name figure limit passed} {
    global failures
    set status [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    puts "CHECK $name $figure limit $limit $status"
}

# Limits
set channel [open $limits_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\S+)} $line -> key value]} {
        set limit($key) $value
    }
}
close $channel

# Design at the slow corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The grade script takes the slow corner's late derate from this
set ::env(FLOW_CORNER) slow
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# Extracted where the signal nets carry wires, else estimated from placement.
set nets 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$nets > 0 && $routed >= 0.9 * $nets} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $work/clock_report.spef
    read_spef $work/clock_report.spef
    set parasitics "extracted from $routed routed nets"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement ($routed of $nets nets routed)"
}
puts "Parasitics: $parasitics"

# Clock arrival of a rising edge at a pin, late, in ps
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock sinks: register clock pins, and the macro pins that a clock reaches
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
}

# Insertion delay of each clock
set report [open $work/clock_latency.rpt w]
puts $report "# clock, sink, arrival of the rising edge in ps (SS, late derate)"
set clocks {}
foreach clock {clk cfg_clk} {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend clocks $clock
    }
}
foreach clock $clocks {
    # The timer's own latency report also propagates the clock arrivals read below
    with_output_to_variable text [list report_clock_latency -clock $clock]
    puts $report [join [lmap line [split $text \n] {string cat "# " $line}] \n]
    set registers [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    set times {}
    set register_times {}
    set unclocked 0
    foreach pin [concat $registers $macro_pins] {
        set time [arrival $pin]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        if {$pin in $macro_pins} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {![string match "* $clock *" [$path tag]]} continue
        } else {
            dict set register_times $pin $time
        }
        lappend times $time
        puts $report "$clock [get_full_name $pin] [format %.1f $time]"
    }
    set latency($clock) $register_times
    if {![llength $times] || $unclocked} {
        puts "Clock $clock: [llength $times] sinks, $unclocked without a clock arrival"
        if {$clock eq "clk"} {
            check insertion_delay_ps none $limit(insertion_delay_ps) 0
        }
        continue
    }
    lassign [summary $times] least most mean
    puts [format "Clock %s: %d sinks, insertion delay min %.1f mean %.1f max %.1f ps" \
        $clock [llength $times] $least $mean $most]
    if {$clock eq "clk"} {
        check insertion_delay_ps "[format %.0f $most] mean [format %.0f $mean]" \
            $limit(insertion_delay_ps) [expr {$most <= $limit(insertion_delay_ps)}]
    }
}
close $report

# Clock nets
# From each clock port through buffers, inverters and clock gates. A net that feeds one of those
# is above the leaf buffers, and a net that feeds only sinks is a leaf net.
proc tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        return "NULL"
    }
    if {[[$iterm getMTerm] getName] ni {A CLK}} {
        return "NULL"
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

set clock_nets {}
set pending {}
foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets $net]} continue
    set level leaf
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set next [tree_output $iterm]
        if {$next ne "NULL"} {
            set level upper
            lappend pending $next
        }
    }
    dict set clock_nets $net $level
}

# Transition on the clock paths, at SS
# Every pin of the clock nets found above, drivers and sinks alike, from the clock ports through
# the tree to the register and bank clock pins. The limit is the specification's clock-path
# transition, which the SDC sets for the timer as well.
set slew_report [open $work/clock_slew.rpt w]
puts $slew_report "# pin, worst transition in ps (SS), over = above clock_slew_ps"
# A pin that the timer does not find or gives no transition for counts as over the limit.
set slews {}
set unknown {}
foreach net [dict keys $clock_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        set slew [expr {[llength $pin] ? [get_property $pin slew_max] : ""}]
        if {$slew eq ""} {
            lappend unknown $name
            continue
        }
        lappend slews [list $name $slew]
    }
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
    lassign $entry name slew
    set flag ""
    if {$slew > $limit(clock_slew_ps)} {
        incr over
        set flag " over"
    }
    puts $slew_report "$name [format %.2f $slew]$flag"
}
foreach name $unknown {
    puts $slew_report "$name unknown over"
}
close $slew_report
set over [expr {$over + [llength $unknown]}]
if {[llength $unknown]} {
    puts "Clock pins without a transition from the timer: [llength $unknown], first [lindex $unknown 0]"
}
if {![llength $slews]} {
    puts "Clock nets: no pin with a transition"
    check clock_slew_ps none $limit(clock_slew_ps) 0
} else {
    lassign [lindex $slews 0] worst_pin worst_slew
    puts [format "Clock transition: %d pins, worst %.2f ps at %s, %d over %s ps" \
        [llength $slews] $worst_slew $worst_pin $over $limit(clock_slew_ps)]
    check clock_slew_ps "[format %.2f $worst_slew] at $worst_pin, $over over" $limit(clock_slew_ps) \
        [expr {$over == 0}]
}

# Wire segments of a net: {layer x1 y1 x2 y2}
# Patches (rectangles the router adds at pins and vias) carry no length and are left out.
set decoder [odb::dbWireDecoder]
proc segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    global decoder
    set found {}
    $decoder begin $wire
    set layer ""
    set previous {}
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] && $point ne $previous} {
                lappend found [list $layer {*}$previous {*}$point]
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $found
}

# Pin shapes of a net, as boxes
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc near {x y boxes reach} {
    foreach box $boxes {
        lassign $box left bottom right top
        set dx [expr {max($left - $x, 0, $x - $right)}]
        set dy [expr {max($bottom - $y, 0, $y - $top)}]
        if {hypot($dx, $dy) <= $reach} {
            return 1
        }
    }
    return 0
}

# Routing levels of the allowed layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $limit(clock_layer_lowest)] getRoutingLevel]
set highest [[$tech findLayer $limit(clock_layer_highest)] getRoutingLevel]
set reach [expr {$limit(pin_access_um) * $dbu}]

# Clock wire length by layer
# Pin access: a wire below the lowest clock layer whose two ends both lie within pin_access_um
# of a pin shape of its own net (the gap to the pin's bounding box). Any other wire of a net
# above the leaf buffers outside the clock layers is counted against the limit.
set totals {}
proc add_length {kind layer length} {
    global totals
    set sum [expr {[dict exists $totals $kind $layer] ? [dict get $totals $kind $layer] : 0.0}]
    dict set totals $kind $layer [expr {$sum + $length}]
}

set layers_report [open $work/clock_layers.rpt w]
puts $layers_report "# net, level, layer, length in um; outside = wire of an upper net outside the clock layers"
set outside_length 0.0
set outside_nets {}
set wired 0
dict for {net level} $clock_nets {
    set wires [segments $net]
    if {[llength $wires]} {
        incr wired
    }
    set boxes [pin_boxes $net]
    set by_layer {}
    foreach segment $wires {
        lassign $segment layer x1 y1 x2 y2
        set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        if {![dict exists $by_layer $layer]} {
            dict set by_layer $layer 0.0
        }
        dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
        add_length $level $layer $length
        if {$level ne "upper"} continue
        set routing_level [[$tech findLayer $layer] getRoutingLevel]
        if {$routing_level >= $lowest && $routing_level <= $highest} continue
        if {$routing_level < $lowest && [near $x1 $y1 $boxes $reach] && [near $x2 $y2 $boxes $reach]} {
            add_length access $layer $length
            continue
        }
        set outside_length [expr {$outside_length + $length}]
        dict set outside_nets [$net getName] 1
        puts $layers_report "outside [$net getName] $layer [format %.3f $length] from ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) to ([expr {$x2 / double($dbu)}], [expr {$y2 / double($dbu)}])"
    }
    dict for {layer length} $by_layer {
        puts $layers_report "[$net getName] $level $layer [format %.3f $length]"
    }
}
close $layers_report

set upper_count [llength [lsearch -all [dict values $clock_nets] upper]]
puts "Clock nets: [dict size $clock_nets] ($upper_count above the leaf buffers), $wired with wires"
puts [format "%-8s %14s %14s %14s" layer above_leaf_um pin_access_um leaf_um]
set layers {}
dict for {kind lengths} $totals {
    lappend layers {*}[dict keys $lengths]
}
foreach layer [lsort -dictionary -unique $layers] {
    set row {}
    foreach kind {upper access leaf} {
        lappend row [format %.1f [expr {[dict exists $totals $kind $layer] ? [dict get $totals $kind $layer] : 0.0}]]
    }
    puts [format "%-8s %14s %14s %14s" $layer {*}$row]
}
if {$wired == 0} {
    puts "Clock nets carry no wires: the layout is not routed"
    check clock_wire_outside_um unrouted $limit(clock_wire_outside_um) 0
} else {
    if {[dict size $outside_nets]} {
        puts "Upper clock nets with wire outside $limit(clock_layer_lowest) to $limit(clock_layer_highest):\
            [join [lrange [dict keys $outside_nets] 0 9] {, }]"
    }
    check clock_wire_outside_um "[format %.1f $outside_length] on [dict size $outside_nets] nets" \
        $limit(clock_wire_outside_um) [expr {$outside_length <= $limit(clock_wire_outside_um)}]
}

puts "Reports: $work/clock_latency.rpt, $work/clock_slew.rpt, $work/clock_layers.rpt"
if {$failures} {
    exit 1
}
