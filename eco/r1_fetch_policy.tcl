# Revision 1 on the routed base: per-thread no_demote and no_l2_hold, and the ID revision.
# Every object is found by name in the base database, no base cell moves, and only the nets
# that the change touches are routed again.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] lookups.tcl]
set base $::env(BASE_BUILD)
file mkdir $build/reports
set reports $build/reports/eco

read_db $base/6_final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
set_routing_layers -signal $route_layers -clock $clock_layers
lassign [split $route_layers -] bottom_layer top_layer

set db [ord::get_db]
set block [ord::get_db_block]
set threads {0 1 2 3}
set fields {no_demote 1 no_l2_hold 2}

# Cell kinds
proc is_register {inst} {
    regexp {^(SDF|DFF|ICG|DHL|DLL|fakeregfile)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc flop {name} {
    find_inst "$name\$_SDFF_PP0_"
}

# The unit of a register is the first part of its name, or top for the block's own registers.
proc unit_of {inst} {
    set name [$inst getName]
    expr {[string match u_*.* $name] ? [lindex [split $name .] 0] : "top"}
}

# Units whose registers a net reaches through logic; a scan input counts as unit scan.
proc reached_units {net} {
    set units {}
    set seen {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            dict set units port 1
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_register $inst]} {
                dict set units [expr {[[$pin getMTerm] getName] eq "SI" ? "scan" : [unit_of $inst]}] 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend work [$out getNet]
                }
            }
        }
    }
    return [lsort [dict keys $units]]
}

# Edits, recorded so that placement and routing see exactly what changed
set added {}
set touched {}

proc add_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::added $inst
    return $inst
}

proc attach {inst pin net} {
    [$inst findITerm $pin] connect $net
    dict set ::touched $net 1
}

proc detach {pin} {
    dict set ::touched [$pin getNet] 1
    $pin disconnect
}

# A new gate with its inputs as pin and net pairs; its output drives a new net NAME_out, since a
# netlist reader refuses a cell and a net of the same name.
proc add_gate {master name inputs} {
    set inst [add_cell $master $name]
    foreach {pin net} $inputs {
        attach $inst $pin $net
    }
    set output [odb::dbNet_create $::block ${name}_out]
    attach $inst Y $output
    return $output
}

# A register's value in true polarity: an inverter already on its QN that serves no scan hop,
# or a new one. SDFH has only QN. A new one is INVx3, because the override values fan out to
# masks across the selector, and INVx1 took those nets to the 150 ps limit.
proc true_net {inst name} {
    set qn [pin_net $inst QN]
    foreach pin [$qn getITerms] {
        set load [$pin getInst]
        if {[$pin isInputSignal] && [is_inverter $load] && "scan" ni [reached_units [pin_net $load Y]]} {
            return [pin_net $load Y]
        }
    }
    add_gate INVx3_ASAP7_75t_L $name [list A $qn]
}

# Timing of the paths that the change touches, at both corners
proc changed_path_report {file title} {
    set groups [list \
        "event flops to picks" [get_cells {l1d_miss_q* l2_miss_q*}] [get_cells u_thread_select.fetch_*] \
        "THREAD_CFG to picks" [get_cells -quiet {u_cfg_regs.gen_thread*.enable_q* u_cfg_regs.gen_thread*.no_*}] \
            [get_cells u_thread_select.fetch_*] \
        "read-back" {} [get_cells {u_cfg_port.core_read_data\[1\]* u_cfg_port.core_read_data\[2\]* u_cfg_port.core_read_data\[12\]*}]]
    set channel [open $file a]
    puts $channel "# $title"
    foreach {name from to} $groups {
        foreach corner {slow fast} {
            foreach delay {max min} {
                set arguments [list -corner $corner -path_delay $delay]
                if {[llength $from]} {
                    lappend arguments -from $from
                }
                if {[llength $to]} {
                    lappend arguments -to $to
                }
                set paths [find_timing_paths {*}$arguments]
                set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
                puts $channel [format "%-22s %-5s %-4s %s" $name $corner $delay $slack]
            }
        }
    }
    close $channel
}

read_spef $base/6_final.spef
read_constraints $place_sdc
set_propagated_clock [all_clocks]
file delete $reports.paths.rpt
changed_path_report $reports.paths.rpt "base, extracted"

global_route -start_incremental

# New registers
# Each thread's two flops take the clock leaf, scan enable and reset of its enable bit, and follow
# it on its scan chain. Two flops keep the chain's inversion parity.
set enable_d [pin_net [find_inst {u_cfg_regs.gen_thread[0].enable_q$_SDFF_PP1_}] D]
set enable_gate [driver_of $enable_d]
set write_0 [pin_net [flop {u_cfg_port.access_write_data[0]}] QN]
if {![string match NAND2* [[$enable_gate getMaster] getName]]} {
    error "ECO: the enable bit's input is not a NAND2 of write data and reset"
}
set out_of_reset ""
foreach pin {A B} {
    set net [pin_net $enable_gate $pin]
    if {$net ne $write_0} {
        set out_of_reset $net
    }
}
set in_reset [add_gate INVx1_ASAP7_75t_L eco_r1_in_reset [list A $out_of_reset]]

foreach {field bit} $fields {
    set write_bit [pin_net [flop "u_cfg_port.access_write_data\[$bit\]"] QN]
    set next($field) [add_gate NOR2x1_ASAP7_75t_L eco_r1_${field}_next [list A $write_bit B $in_reset]]
}

# The scan hop out of a flop: the load of its QN that leads through repeaters to the next scan input
proc scan_hop {inst} {
    set qn [pin_net $inst QN]
    foreach pin [$qn getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {[is_register $load] && [[$pin getMTerm] getName] eq "SI"} {
            return $pin
        }
        if {[is_repeater $load] && [reached_units [pin_net $load Y]] eq "scan"} {
            return $pin
        }
    }
    error "ECO: no scan hop out of [$inst getName]"
}

foreach thread $threads {
    set enable [find_inst "u_cfg_regs.gen_thread\\\[$thread\\\].enable_q\$_SDFF_PP1_"]
    set hop [scan_hop $enable]
    set chain_in [pin_net $enable QN]
    foreach {field bit} $fields {
        set name "u_cfg_regs.gen_thread\\\[$thread\\\].${field}_q\$_SDFF_PP0_"
        set register [add_cell SDFHx2_ASAP7_75t_L $name]
        attach $register CLK [pin_net $enable CLK]
        attach $register SE [pin_net $enable SE]
        attach $register D $next($field)
        attach $register SI $chain_in
        set chain_in [odb::dbNet_create $block "eco_r1_${field}_${thread}_qn"]
        attach $register QN $chain_in
        set inverted($field,$thread) $chain_in
        set value($field,$thread) [true_net $register eco_r1_${field}_${thread}]
    }
    detach $hop
    $hop connect $chain_in
    dict set touched $chain_in 1
}

# Masks in front of the ranking
# A load net that carries the event inverted gets OR with the override, one in true polarity gets
# AND with its complement. A repeater that also feeds other units is opened, and its own loads
# are sorted the same way; a logic cell that feeds both stops the ECO.
proc mask_loads {net inverted field thread unit} {
    set moves {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {[is_register $load]} {
            if {[[$pin getMTerm] getName] ne "SI" && [unit_of $load] eq $unit} {
                lappend moves $pin
            }
            continue
        }
        set output [pin_net $load Y]
        set units [reached_units $output]
        if {$units eq $unit} {
            lappend moves $pin
        } elseif {$unit ni $units} {
            continue
        } elseif {[is_repeater $load]} {
            mask_loads $output [expr {$inverted ^ [is_inverter $load]}] $field $thread $unit
        } else {
            error "ECO: [$load getName] feeds $units from the $field event of thread $thread"
        }
    }
    if {![llength $moves]} return
    set name eco_r1_${field}_mask_${thread}_[llength [array names ::mask_count]]
    set ::mask_count($name) 1
    if {$inverted} {
        set masked [add_gate OR2x2_ASAP7_75t_L $name [list A $net B $::value($field,$thread)]]
    } else {
        set masked [add_gate AND2x2_ASAP7_75t_L $name [list A $net B $::inverted($field,$thread)]]
    }
    foreach pin $moves {
        detach $pin
        $pin connect $masked
    }
}

foreach thread $threads {
    mask_loads [pin_net [flop "l1d_miss_q\[$thread\]"] QN] 1 no_demote $thread u_thread_select
    mask_loads [pin_net [flop "l2_miss_q\[$thread\]"] QN] 1 no_l2_hold $thread u_thread_select
}

# Read-back
# THREAD_CFG is address 0x00 to 0x03 and ID 0x7F, decoded from the core's held access address.
# A write loads zero into the read data, so both decodes include a read. The decodes take each
# address bit through a buffer of their own, which keeps the flop's QN net, already loaded by the
# base's decode, under the transition limit.
proc address_qn {bit} {
    if {![info exists ::address_buffered($bit)]} {
        set qn [pin_net [flop "u_cfg_port.access_address\[$bit\]"] QN]
        set ::address_buffered($bit) [add_gate BUFx2_ASAP7_75t_L eco_r1_address_qn_$bit [list A $qn]]
    }
    return $::address_buffered($bit)
}
set reading [pin_net [flop u_cfg_port.capture_write] QN]
set address_0 [add_gate INVx1_ASAP7_75t_L eco_r1_address_0 [list A [address_qn 0]]]
set address_1 [add_gate INVx1_ASAP7_75t_L eco_r1_address_1 [list A [address_qn 1]]]

set high_zero [add_gate AND5x1_ASAP7_75t_L eco_r1_cfg_high \
    [list A [address_qn 7] B [address_qn 6] C [address_qn 5] D [address_qn 4] E [address_qn 3]]]
set thread_cfg_read [add_gate AND3x1_ASAP7_75t_L eco_r1_cfg_read [list A $high_zero B [address_qn 2] C $reading]]

set id_upper [add_gate OR5x1_ASAP7_75t_L eco_r1_id_upper \
    [list A [address_qn 6] B [address_qn 5] C [address_qn 4] D [address_qn 3] E [address_qn 2]]]
set id_miss [add_gate OR3x1_ASAP7_75t_L eco_r1_id_miss [list A [address_qn 1] B [address_qn 0] C $id_upper]]
set id_hit [add_gate INVx1_ASAP7_75t_L eco_r1_id_hit [list A $id_miss]]
set id_read [add_gate AND3x1_ASAP7_75t_L eco_r1_id_read [list A $id_hit B [address_qn 7] C $reading]]

foreach {field bit} $fields {
    set low [add_gate AO22x1_ASAP7_75t_L eco_r1_${field}_read_01 [list \
        A1 $value($field,1) A2 $address_0 B1 $value($field,0) B2 [address_qn 0]]]
    set high [add_gate AO22x1_ASAP7_75t_L eco_r1_${field}_read_23 [list \
        A1 $value($field,3) A2 $address_0 B1 $value($field,2) B2 [address_qn 0]]]
    set selected [add_gate AO22x1_ASAP7_75t_L eco_r1_${field}_read [list \
        A1 $high A2 $address_1 B1 $low B2 [address_qn 1]]]
    set register [find_inst "u_cfg_port.core_read_data\\\[$bit\\\]\$_DFF_P_"]
    set old_data [pin_net $register D]
    detach [$register findITerm D]
    set data [add_gate AO21x1_ASAP7_75t_L eco_r1_read_data_$bit [list A1 $thread_cfg_read A2 $selected B $old_data]]
    attach $register D $data
}

# Bit 12 held a constant 0 from a tie cell, which goes.
set register [find_inst {u_cfg_port.core_read_data\[12\]$_DFF_P_}]
set old_data [pin_net $register D]
set tie [driver_of $old_data]
if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]] || [llength [$old_data getITerms]] != 2} {
    error "ECO: core_read_data bit 12 is not driven by a tie cell of its own"
}
set removed [list [$tie getName]]
detach [$register findITerm D]
odb::dbInst_destroy $tie
odb::dbNet_destroy $old_data
dict unset touched $old_data
attach $register D $id_read

puts "ECO: [llength $added] cells added, [llength $removed] removed ([join $removed])"

# Placement
# Each new cell goes where the cells it joins are, first the registers beside their enable bit,
# then the gates in turn, each at the mean of its placed neighbours. Fill is cleared around the
# spot, the base cells are locked, and legalization moves only the new cells.
proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return ""
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set pending $added
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set centre [neighbour_centre $inst]
        if {$centre eq ""} {
            lappend waiting $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $pending]} {
        error "ECO: [llength $waiting] new cells have no placed neighbour"
    }
    set pending $waiting
}
set targets {}
foreach inst $added {
    dict set targets $inst [$inst getLocation]
}

# Fill goes only around the spots where new cells land: two microns to either side, in the
# cell's own row and the rows above and below, which leaves the legalizer room beside each spot.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill {}
foreach cell [$block getInsts] {
    if {[[$cell getMaster] getName] in $fill_cells} {
        lappend fill $cell
    }
}
set cleared 0
foreach cell $fill {
    set box [$cell getBBox]
    foreach inst $added {
        set spot [$inst getBBox]
        if {[$box yMin] >= [$spot yMax] + $row_height || [$box yMax] <= [$spot yMin] - $row_height} continue
        if {[$box xMax] < [$spot xMin] - $margin || [$box xMin] > [$spot xMax] + $margin} continue
        odb::dbInst_destroy $cell
        incr cleared
        break
    }
}
puts "ECO: $cleared fill cells cleared"

set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
    $inst setPlacementStatus $status
}

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Routing of the touched nets only
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental
route_detail -output_drc $reports.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $reports.antenna.rpt

# Timing after, on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
read_spef $reports.spef
read_constraints $place_sdc
set_propagated_clock [all_clocks]
changed_path_report $reports.paths.rpt "after the ECO, extracted"
timing_reports eco
clock_reports eco

# Each new cell's displacement from its target and the worst slack through it at both corners
set channel [open $reports.cells.rpt w]
puts $channel [format "%-44s %-22s %9s %8s %8s %8s %8s" cell master moved_um slow_max slow_min fast_max fast_min]
set units [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign [dict get $targets $inst] target_x target_y
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($units)}]
    set output [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}]
    set slacks {}
    foreach {corner delay} {slow max slow min fast max fast min} {
        set paths [find_timing_paths -through [get_pins "[$inst getName]/$output"] -corner $corner -path_delay $delay]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $channel [format "%-44s %-22s %9.1f %8s %8s %8s %8s" [$inst getName] [[$inst getMaster] getName] $moved {*}$slacks]
}
close $channel

save_stage 5_4_fill
