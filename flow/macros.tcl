# Queue banks along the north edge, ROB banks along the south edge

source [file join [file dirname [info script]] load.tcl]
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Banks by unit and number
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_uop_queue|u_rob)\..*u_bank_([0-3])\.} [$inst getName] -> unit number]} {
        dict set banks $unit $number $inst
    }
}
foreach unit {u_uop_queue u_rob} {
    if {[dict size [dict get $banks $unit]] != 4} {
        error "expected four banks in $unit, found [dict keys [dict get $banks $unit]]"
    }
}

# Mirrored pairs
# The left bank of a pair is flipped so that both pin edges face the channel between them.
# Band rows snap to a grid that holds both the rows and the M4 tracks of the bank pins.
set master [[dict get $banks u_rob 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set band_y [dict create \
    u_uop_queue [expr {floor(($core_ury - $macro_height) / $macro_grid) * $macro_grid}] \
    u_rob [expr {ceil($core_lly / $macro_grid) * $macro_grid}]]

# Pairs on the bump columns
# Each pair is centred on a VSS bump column and its channel is half a bump pitch less one bank, so
# every bank lies in the gap between a VDD and a VSS pad column. We take the two neighbouring
# VSS columns whose pairs are centred nearest the middle of the core.
set channel [expr {$bump_pitch / 2 - $macro_width}]
set core_middle [expr {($core_llx + $core_urx) / 2}]
set first_column [expr {round(($core_middle - $bump_pitch / 2) / $bump_pitch)}]
set pair_middles [list [expr {$first_column * $bump_pitch}] [expr {($first_column + 1) * $bump_pitch}]]

foreach unit {u_uop_queue u_rob} {
    set y [dict get $band_y $unit]
    foreach middle $pair_middles left {0 2} {
        set left_x [expr {round(($middle - $channel / 2 - $macro_width) * 1000) / 1000.0}]
        set right_x [expr {round(($middle + $channel / 2) * 1000) / 1000.0}]
        place_macro -macro_name [[dict get $banks $unit $left] getName] \
            -location [list $left_x $y] -orientation MY
        place_macro -macro_name [[dict get $banks $unit [expr {$left + 1}]] getName] \
            -location [list $right_x $y] -orientation R0
    }
}

foreach unit {u_uop_queue u_rob} {
    dict for {number inst} [dict get $banks $unit] {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

save_stage 2_2_macros
