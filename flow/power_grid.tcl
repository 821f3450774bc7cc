# Rails on M1 and M2, straps on M8 and M9, stacked vias down to the rails and the banks

source [file join [file dirname [info script]] load.tcl]
load_stage 2_5_taps

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Bump array over the block
# VDD and VSS bumps sit on their own square grids, offset by half a pitch in both directions.
proc bump_sites {net_name} {
    global bump_pitch bump_pad block dbu
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set origin [expr {$net_name eq "VDD" ? $bump_pitch / 2 : 0.0}]
    set sites {}
    for {set x $origin} {$x - $bump_pad / 2 < $width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $origin} {$y - $bump_pad / 2 < $height} {set y [expr {$y + $bump_pitch}]} {
            lappend sites $x $y
        }
    }
    return $sites
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 straps lie midway between two rails, so that every rail keeps its stacked vias to the M9
# straps above. Stacks are one cut wide, which leaves the vertical signal tracks under M9 open
# and keeps the deck's cut spacing on V6 that wider pdngen arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins

# M9 on the bump map
# A VSS strap lies on the middle of the bank rows, which is a VDD bump column, and the pattern
# repeats every 70 M9 tracks (5.6 um). Each bank then has a VDD strap over one end of its supply
# pins and a VSS strap over the other, each lying 0.2 um or more under the pad column of its net.
set bank_middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bank_middles [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    }
}
set middle [expr {([tcl::mathfunc::min {*}$bank_middles] + [tcl::mathfunc::max {*}$bank_middles]) / 2}]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {fmod($middle - $core_llx, $grid_m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -pitch $grid_m9_pitch \
    -spacing [expr {$grid_m9_pitch / 2 - $grid_m9_width}] -offset $m9_offset
set m8_spacing [expr {$grid_m8_pitch / 2 - $grid_m8_width}]
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch \
    -spacing $m8_spacing -offset [expr {$row_height / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# Their M4 supply pins join the M9 straps that pass over them.
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen

# Bump feed points for the drop analysis
# Each bump feeds the M9 straps of its net that lie wholly or partly under its pad, at the pad's
# middle and both ends. The feed point sits on the strap's centre line.
set sources {}
foreach net_name {VDD VSS} {
    set points {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set half_width [expr {[$box dx] / 2.0 / $dbu}]
            set bottom [expr {[$box yMin] / double($dbu)}]
            set top [expr {[$box yMax] / double($dbu)}]
            foreach {bump_x bump_y} [bump_sites $net_name] {
                if {abs($strap_x - $bump_x) >= $bump_pad / 2 + $half_width} continue
                foreach y [list [expr {$bump_y - $bump_pad / 2}] $bump_y [expr {$bump_y + $bump_pad / 2}]] {
                    set y [expr {min(max($y, $bottom + 0.1), $top - 0.1)}]
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
                }
            }
        }
    }
    lappend sources "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
set channel [open $build/power_sources.toml w]
puts $channel "\[power\]\n[join $sources \n]"
close $channel

save_stage 2_6_grid
