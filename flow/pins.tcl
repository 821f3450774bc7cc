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

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 4

save_stage 2_3_pins
