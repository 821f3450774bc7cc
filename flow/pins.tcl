# Pins by interface on their edges

source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Pins are placed exactly where a committed abstract has them (PIN_REFERENCE), so that a new layout
# keeps the pins the chip was built around and a grade is a drop-in for the 800 MHz block. The
# pin placer below runs only without one. The shapes are written as they stand there, since a
# pin placed by its centre rounds odd widths off the edge.
if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
    set channel [open $::env(PIN_REFERENCE)]
    set pin ""
    set placed 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
                set pin ""
            }
            continue
        }
        if {$pin eq ""} continue
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> left bottom right top]} {
            set bterm [$block findBTerm $pin]
            foreach old_pin [$bterm getBPins] {
                odb::dbBPin_destroy $old_pin
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $left $bottom $right $top] {
                expr {round($value * $dbu)}}]
            $bpin setPlacementStatus PLACED
            incr placed
            set pin ""
        }
    }
    close $channel
    set signal_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {^(SIGNAL|CLOCK|RESET|SCAN|TIEOFF|ANALOG)$}]]
    if {$placed != $signal_ports} {
        error "pins: $placed placed from $::env(PIN_REFERENCE) for $signal_ports signal ports"
    }
    puts "Pins placed from $::env(PIN_REFERENCE): $placed"
} else {
    # Clock entry at the west centre
    # The core clock enters at the middle of the west edge so the tree grows evenly both ways,
    # with the register-port clock just below it.
    place_pin -pin_name clk -layer M4 -location [list 0 $die_middle] -force_to_die_boundary
    place_pin -pin_name cfg_clk -layer M4 -location [list 0 [expr {$die_middle - 6.0}]] -force_to_die_boundary

    # Interfaces by edge
    set_io_pin_constraint -region top:* -pin_names [port_names $pins_north]
    set_io_pin_constraint -region right:* -pin_names [port_names $pins_east]
    set_io_pin_constraint -region bottom:* -pin_names [port_names $pins_south]
    set_io_pin_constraint -region left:* -pin_names [port_names [lsearch -all -inline -not -regexp $pins_west {^cfg_clk$|^clk$}]]

    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_avoidance
}

save_stage 2_3_pins
