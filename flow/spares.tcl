# Spare groups after the first global placement, one in each bin of placed logic

source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin_x [expr {round($spare_bin * $units)}]
set bin_y $bin_x
# An outline may instead cut its core into equal bins, columns by rows.
if {[info exists spare_bins]} {
    lassign $spare_bins columns rows
    set bin_x [expr {([$core xMax] - [$core xMin] + $columns - 1) / $columns}]
    set bin_y [expr {([$core yMax] - [$core yMin] + $rows - 1) / $rows}]
}

# A register of the port's clock, directly or behind one of its clock gates
proc port_clocked {inst} {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq $::port_clock} {
        return 1
    }
    foreach pin [$net getITerms] {
        set gate [$pin getInst]
        if {[$pin isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
            return [expr {[[$gate findITerm CLK] getNet] eq $::port_clock}]
        }
    }
    return 0
}

# Cell area by bin, and the register port's flops
set clock [[$block findBTerm clk] getNet]
set port_clock [[$block findBTerm cfg_clk] getNet]
set sums {}
set port_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - [$core xMin]) / $bin_x}] [expr {($y - [$core yMin]) / $bin_y}]]
    if {[port_clocked $inst]} {
        dict incr port_flops $key
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    foreach {name value} [list area $area x [expr {$x * $area}] y [expr {$y * $area}]] {
        if {![dict exists $sums $key $name]} {
            dict set sums $key $name 0.0
        }
        dict set sums $key $name [expr {[dict get $sums $key $name] + $value}]
    }
}

# The row that holds a point, or the nearest one that has room for a group
proc row_at {x y width} {
    set best ""
    set best_distance ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    # A bin's centre can lie so near a macro halo or the core edge that no row spans the group
    # there. The group then moves into the nearest row that is wide enough.
    if {$best eq ""} {
        foreach row [$::block getRows] {
            set box [$row getBBox]
            if {[$box xMax] - [$box xMin] < $width} continue
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)
                + max(0, [$box xMin] - $x, $x + $width - [$box xMax])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $row
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no row takes a spare group at ([expr {$x / double($::units)}], [expr {$y / double($::units)}])"
    }
    return $best
}

# Each group sits in free sites of its rows, clear of the taps and of other groups, and is firm from
# here on, so that placement and legalization work around it.
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_at {bottom left right} {
    if {![dict exists $::taken $bottom]} {
        return 1
    }
    foreach span [dict get $::taken $bottom] {
        lassign $span start end
        if {$left < $end && $right > $start} {
            return 0
        }
    }
    return 1
}

proc place_in_row {insts x y} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set row [row_at [expr {$x - $width / 2}] $y $width]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set bottom [[$row getBBox] yMin]
    set start [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
    set left ""
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$left eq "" && $candidate >= [[$row getBBox] xMin] && $candidate + $width <= [[$row getBBox] xMax]
                && [free_at $bottom $candidate [expr {$candidate + $width}]]} {
                set left $candidate
            }
        }
        if {$left ne ""} break
    }
    if {$left eq ""} {
        error "no free sites for a spare group near ([expr {$x / double($::units)}], [expr {$y / double($::units)}])"
    }
    dict lappend ::taken $bottom [list $left [expr {$left + $width}]]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
}

proc make_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    odb::dbInst_create $::block $cell $name
}

set scan_enable [[$block findBTerm scan_en] getNet]
set row_pitch [expr {round($row_height * $units)}]
set groups 0
set spare_count 0
set spare_area 0.0
file mkdir $build/reports
set listing [open $build/reports/3_2_spares.rpt w]
puts $listing [format "%-10s %10s %10s %9s %6s" group x_um y_um area_um2 cells]

foreach key [lsort -dictionary [dict keys $sums]] {
    lassign $key column row
    set left [expr {max([$core xMin] + $column * $bin_x, [$core xMin])}]
    set right [expr {min([$core xMin] + ($column + 1) * $bin_x, [$core xMax])}]
    set lower [expr {max([$core yMin] + $row * $bin_y, [$core yMin])}]
    set upper [expr {min([$core yMin] + ($row + 1) * $bin_y, [$core yMax])}]
    set bin_area [expr {double($right - $left) * ($upper - $lower)}]
    set area [dict get $sums $key area]
    if {$area < $spare_bin_fill * $bin_area} continue

    set x [expr {round([dict get $sums $key x] / $area)}]
    set y [expr {round([dict get $sums $key y] / $area)}]
    set group "spare_${column}_${row}"

    # One tie net holds every input of the group
    set tie [make_cell $spare_tie ${group}_tie]
    set tied [odb::dbNet_create $block ${group}_tied]
    foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $tied
        }
    }
    # A bin that holds register-port flops also gets a spare flop on cfg_clk, for chain 15.
    set kinds $spare_kinds
    if {[dict exists $port_flops $key]} {
        dict set kinds cfg_flop [dict get $spare_kinds flop]
    }
    set members {}
    dict for {kind master} $kinds {
        set inst [make_cell $master ${group}_$kind]
        lappend members $inst
        foreach pin [$inst getITerms] {
            set term [$pin getMTerm]
            if {[$term getSigType] in {POWER GROUND} || ![$pin isInputSignal]} continue
            switch [$term getName] {
                CLK { $pin connect [expr {$kind eq "cfg_flop" ? $port_clock : $clock}] }
                SE { $pin connect $scan_enable }
                SI {}
                default { $pin connect $tied }
            }
        }
    }
    lappend members $tie

    # Two rows about the centre: the flop and four gates, then the rest
    set half [expr {[llength $members] / 2}]
    place_in_row [lrange $members 0 $half-1] $x $y
    place_in_row [lrange $members $half end] $x [expr {$y - $row_pitch}]

    set group_area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set spare_area [expr {$spare_area + $group_area}]
    incr spare_count [llength $members]
    incr groups
    puts $listing [format "%-10s %10.2f %10.2f %9.3f %6d" $group [expr {$x / double($units)}] \
        [expr {$y / double($units)}] $group_area [llength $members]]
}
puts $listing [format "Spare groups: %d, %d cells, %.1f um2" $groups $spare_count $spare_area]
close $listing
puts "Spare groups: $groups, [format %.1f $spare_area] um2"
if {$groups == 0} {
    error "no bin holds enough logic for a spare group"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

keep_spares 3_2_spares
save_stage 3_2_spares
