# Outline, rows and tracks from the synthesized netlist

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design khella_du
read_constraints $place_sdc
source $platform/setRC.tcl

# Core size
# Cell area counts each flop at the size of its scan twin, since the swap follows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_swap [$master getName]]} {
        set scan_master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach library [[ord::get_db] getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set sized_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {round($core_area / $sized_width / (2 * $row_height)) * 2 * $row_height}]
lassign $core_size core_width core_height
puts [format "Core: cells %.1f um2, macros %.1f um2, %.3f x %.3f um at %.0f%%, fixed outline %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_area $sized_width $sized_height [expr {100 * $core_utilization}] \
    $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $route_layers -clock $clock_layers

save_stage 2_1_floorplan
