# Revision 2 on revision 1's routed database: per-thread no_l2_flush and ID.revision 2, built from
# the base's spare cells by metal and vias alone. No cell is added, removed, moved or resized.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] lookups.tcl]
set base $::env(BASE_BUILD)
file mkdir $build/reports
set reports $build/reports/eco2

read_db $base/6_final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $route_layers -clock $clock_layers
lassign [split $route_layers -] bottom_layer top_layer

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set threads {0 1 2 3}

# Every cell as it stands, to compare at the end
proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set cells_before [cell_list]

# Lookups
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the database"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spares
# A spare is free while its output has no net (the flop: while D is tied) and every input of
# the group's logic is still on the group's tie net.
set used {}

proc spare_group {inst} {
    regsub {_(flop|cfg_flop|nor2_a|nor2_b|nand2|and2|or2|ao21|ao22|inv|buf|tie)$} [$inst getName] {} group
    return $group
}

proc is_free {inst} {
    if {[dict exists $::used $inst]} {
        return 0
    }
    set tied [$::block findNet "[spare_group $inst]_tied"]
    if {$tied eq "NULL"} {
        return 0
    }
    foreach pin [$inst getITerms] {
        set term [$pin getMTerm]
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        if {$name in {CLK SE SI QN}} continue
        if {[$pin isOutputSignal]} {
            if {[$pin getNet] ne "NULL"} {
                return 0
            }
        } elseif {[$pin getNet] ne $tied} {
            return 0
        }
    }
    return 1
}

# The nearest free spare of a kind to the mean place of the anchor cells. The kind is the end of
# the spare's name, as a pattern.
proc take_spare {kind anchors role} {
    set xs 0
    set ys 0
    foreach anchor $anchors {
        lassign [centre $anchor] x y
        incr xs $x
        incr ys $y
    }
    set x [expr {$xs / [llength $anchors]}]
    set y [expr {$ys / [llength $anchors]}]
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\\d+_\\d+_${kind}\$" [$inst getName]]} continue
        if {![is_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare $kind left for $role"
    }
    dict set ::used $best [list $role $anchors]
    $best setDoNotTouch 0
    [$::block findNet "[spare_group $best]_tied"] setDoNotTouch 0
    return $best
}

# Edits, recorded so that routing sees exactly what changed
set touched {}

# Nets of the base that spare inputs join are kept with those inputs, so that a net that the new
# wires slow down can hand them to a spare buffer.
set tapped {}

proc rewire {pin net} {
    if {[$pin getNet] ne "NULL"} {
        dict set ::touched [$pin getNet] 1
        $pin disconnect
    }
    $pin connect $net
    dict set ::touched $net 1
    if {[string match spare_* [[$pin getInst] getName]] && [$pin isInputSignal]
        && ![string match eco_r2_* [$net getName]] && ![string match spare_* [$net getName]]} {
        dict lappend ::tapped $net $pin
    }
}

# A spare gate with its inputs as pin and net pairs, driving a new net of the role's name
proc use_gate {inst role inputs} {
    foreach {pin net} $inputs {
        rewire [$inst findITerm $pin] $net
    }
    set output [odb::dbNet_create $::block eco_r2_$role]
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            rewire $pin $output
        }
    }
    return $output
}

read_spef $base/6_final.spef
read_constraints $place_sdc
set_propagated_clock [all_clocks]
global_route -start_incremental

# Nets of revision 1 that revision 2 reads: the core reset inverted, the THREAD_CFG and ID read
# decodes, and the address bits in both polarities from its read mux
set in_reset [find_net eco_r1_in_reset_out]
set thread_cfg_read [find_net eco_r1_cfg_read_out]
set id_read [find_net eco_r1_id_read_out]
set low_mux [find_inst eco_r1_no_l2_hold_read_01]
set select_mux [find_inst eco_r1_no_l2_hold_read]
set address_0 [pin_net $low_mux A2]
set address_0_inverted [pin_net $low_mux B2]
set address_1 [pin_net $select_mux A2]
set address_1_inverted [pin_net $select_mux B2]
set write_data [find_inst {u_cfg_port.access_write_data[3]$_SDFF_PP0_}]
set write_3_inverted [pin_net $write_data QN]
set read_data [find_inst {u_cfg_port.core_read_data[3]$_DFF_P_}]

# Inverters between a net and a port, through buffers and inverters alone, or -1
proc inversions_to_port {net port depth} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $port} {
            return 0
        }
    }
    if {$depth == 0} {
        return -1
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} continue
        set count [inversions_to_port [pin_net $load Y] $port [expr {$depth - 1}]]
        if {$count >= 0} {
            return [expr {$count + [string match INV* [[$load getMaster] getName]]}]
        }
    }
    return -1
}

# Address bit 0 for the read-back, in both polarities from one tap on its true net. Its inverted
# net, a flop's QN, had 17 ps of transition to spare in revision 1, too little for a new wire.
set address_0_spare_inverted [use_gate [take_spare inv [list [driver_of $address_0]] address_0_inverted] \
    address_0_inverted [list A $address_0]]
set address_0_spare [use_gate [take_spare inv [list [driver_of $address_0_spare_inverted] $read_data] address_0] \
    address_0 [list A $address_0_spare_inverted]]

# The next value of a THREAD_CFG bit 3, write data bit 3 out of reset, is the same for every thread.
set next [use_gate [take_spare {nor2_[ab]} [list $write_data [driver_of $in_reset]] next] \
    no_l2_flush_next [list A $write_3_inverted B $in_reset]]

# The register bit of each thread
# A spare flop runs on the free clock, so the THREAD_CFG gate's enable selects between the next
# value and the held one: D = enable & next | ~enable & q, with q taken from QN by a NOR2.
foreach thread $threads {
    set gate [find_inst "u_cfg_regs.gen_thread\[$thread\].gen_gate\[0\].u_gate.u_icg"]
    set enable [pin_net $gate ENA]
    set request [find_inst "u_share.flush_req\[$thread\]\$_SDFF_PP0_"]
    set request_d [pin_net $request D]
    set inversions [inversions_to_port [pin_net $request QN] "evt_flush_req\[$thread\]" 6]
    if {$inversions < 0 || $inversions % 2 != 1} {
        error "ECO: flush_req\[$thread\] does not reach its port inverted once, so its D is not the request"
    }

    set flop [take_spare flop [list $gate $write_data $request $read_data] no_l2_flush_$thread]
    set value_inverted [pin_net $flop QN]
    set flops($thread) $flop

    set held [use_gate [take_spare {nor2_[ab]} [list $gate $flop] held_$thread] \
        no_l2_flush_held_$thread [list A $enable B $value_inverted]]
    set mux [take_spare ao21 [list $gate [driver_of $next] [driver_of $held] $flop] mux_$thread]
    set d [use_gate $mux no_l2_flush_d_$thread [list A1 $enable A2 $next B $held]]
    rewire [$flop findITerm D] $d

    # The bit in true polarity, for the mask and the read-back
    set armed [find_inst "u_share.armed\[$thread\]\$_SDFF_PP1_"]
    set armed_inverted [pin_net $armed QN]
    set request_gate [driver_of $request_d]
    set value($thread) [use_gate [take_spare inv [list $flop $request_gate] value_$thread] \
        no_l2_flush_$thread [list A $value_inverted]]

    # Mask on the request
    # The request's D is the inverted OR of the late share terms and armed inverted, so ORing the
    # bit into the armed term drops the request off the late path. The armed flop keeps its own
    # input, so a dropped request still disarms the episode. Where D is instead an AND of the late
    # terms and armed through an inverter, an AND2 with the bit inverted goes into that input.
    # Another form takes the mask at D.
    set armed_pin ""
    set armed_true_pin ""
    if {[string match INV* [[$request_gate getMaster] getName]]} {
        set or_gate [driver_of [pin_net $request_gate A]]
        if {$or_gate ne "" && [string match OR* [[$or_gate getMaster] getName]]} {
            foreach pin [$or_gate getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] eq $armed_inverted} {
                    set armed_pin $pin
                }
            }
        }
    } elseif {[string match AND* [[$request_gate getMaster] getName]]} {
        foreach pin [$request_gate getITerms] {
            if {![$pin isInputSignal]} continue
            set inverter [driver_of [$pin getNet]]
            if {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]]
                && [pin_net $inverter A] eq $armed_inverted} {
                set armed_true_pin $pin
            }
        }
    }
    if {$armed_pin ne ""} {
        set mask [take_spare or2 [list $or_gate $armed [driver_of $value($thread)]] flush_mask_$thread]
        rewire $armed_pin [use_gate $mask flush_mask_$thread [list A $armed_inverted B $value($thread)]]
    } elseif {$armed_true_pin ne ""} {
        puts "ECO: flush_req\[$thread\] takes its mask at the armed input of its AND"
        set armed_true [$armed_true_pin getNet]
        set mask [take_spare and2 [list $request_gate [driver_of $armed_true] $flop] flush_mask_$thread]
        rewire $armed_true_pin [use_gate $mask flush_mask_$thread [list A $armed_true B $value_inverted]]
    } else {
        puts "ECO: flush_req\[$thread\] takes its mask at D"
        set mask [take_spare and2 [list $request $request_gate $flop] flush_mask_$thread]
        rewire [$request findITerm D] [use_gate $mask flush_mask_$thread [list A $request_d B $value_inverted]]
    }
}

# Read-back of bit 3
# A select of the bits by address bits 1:0, ORed into the read data with the THREAD_CFG read
# decode of revision 1
set address_cells [list [driver_of $address_0_spare] [driver_of $address_1_inverted]]
set low [use_gate [take_spare ao22 [list [driver_of $value(0)] [driver_of $value(1)] {*}$address_cells] read_01] \
    no_l2_flush_read_01 [list A1 $value(1) A2 $address_0_spare B1 $value(0) B2 $address_0_spare_inverted]]
set high [use_gate [take_spare ao22 [list [driver_of $value(2)] [driver_of $value(3)] {*}$address_cells] read_23] \
    no_l2_flush_read_23 [list A1 $value(3) A2 $address_0_spare B1 $value(2) B2 $address_0_spare_inverted]]
set selected [use_gate [take_spare ao22 [list [driver_of $low] [driver_of $high] $read_data] read] \
    no_l2_flush_read [list A1 $high A2 $address_1 B1 $low B2 $address_1_inverted]]
set old_data [pin_net $read_data D]
set data [use_gate [take_spare ao21 [list [driver_of $selected] [driver_of $thread_cfg_read] \
    [driver_of $old_data] $read_data] read_data_3] read_data_3 [list A1 $thread_cfg_read A2 $selected B $old_data]]
rewire [$read_data findITerm D] $data

# ID.revision 2
# Bit 13 takes the ID decode from bit 12, and bit 12 takes the tie cell that held bit 13 at 0.
set bit_12 [find_inst {u_cfg_port.core_read_data[12]$_DFF_P_}]
set bit_13 [find_inst {u_cfg_port.core_read_data[13]$_DFF_P_}]
set tie_net [pin_net $bit_13 D]
set tie [driver_of $tie_net]
if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
    error "ECO: core_read_data bit 13 is not driven by a tie cell of its own"
}
if {[pin_net $bit_12 D] ne $id_read} {
    error "ECO: core_read_data bit 12 does not read the ID decode of revision 1"
}
rewire [$bit_12 findITerm D] $tie_net
rewire [$bit_13 findITerm D] $id_read

puts "ECO: [dict size $used] spares used"

# Routing of the touched nets only
set routed {}
proc route_touched {} {
    foreach net [dict keys $::touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::routed $net 1
    }
    puts "ECO: [dict size $::touched] nets to route"
    set ::touched {}
    global_route -end_incremental
    route_detail -output_drc $::reports.drc.rpt -bottom_routing_layer $::bottom_layer \
        -top_routing_layer $::top_layer -droute_time_limit $::route_time_limit -verbose 1
    return [dict size $::routed]
}
set rerouted [route_touched]

proc extracted_timing {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::reports.spef
    read_spef $::reports.spef
    read_constraints $::place_sdc
    set_propagated_clock [all_clocks]
}
extracted_timing

# Transition on the nets that the spares joined
# A base net whose new wires take it over the limit at SS hands its spare inputs to the nearest free
# spare buffer by its driver, and the touched nets are routed again.
proc slow_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\w+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [dict exists $::tapped $net] && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

set relieved 0
set slow [slow_nets]
if {[llength $slow]} {
    global_route -start_incremental
    foreach net $slow {
        set pins [dict get $tapped $net]
        set buffer [take_spare buf [list [driver_of $net]] buffer_[llength [dict keys $used]]]
        set buffered [use_gate $buffer buffered_[$net getName] [list A $net]]
        foreach pin $pins {
            rewire $pin $buffered
        }
        puts "ECO: [$net getName] over the transition limit, [llength $pins] spare inputs moved behind [$buffer getName]"
        incr relieved
    }
    set rerouted [route_touched]
    extracted_timing
    set still_slow [slow_nets]
    if {[llength $still_slow]} {
        error "ECO: nets that the spares joined are still over the transition limit: [join [lmap net $still_slow {$net getName}]]"
    }
}

# Hold at the new flops
# A miss is mended with the nearest free spare buffer in front of D, routed in the same way.
proc worst_slack {pin corner delay} {
    set paths [find_timing_paths -through [get_pins $pin] -corner $corner -path_delay $delay]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set buffered 0
foreach thread $threads {
    set d_pin "[$flops($thread) getName]/D"
    set slack [worst_slack $d_pin fast min]
    if {$slack eq "" || $slack >= $eco_hold_margin} continue
    puts "ECO: hold at $d_pin is [format %.1f $slack] ps, a spare buffer goes in front"
    if {!$buffered} {
        global_route -start_incremental
    }
    set d [pin_net $flops($thread) D]
    set delayed [use_gate [take_spare buf [list [driver_of $d] $flops($thread)] hold_$thread] \
        no_l2_flush_delayed_$thread [list A $d]]
    rewire [$flops($thread) findITerm D] $delayed
    incr buffered
}
if {$buffered} {
    set rerouted [route_touched]
    extracted_timing
}

# Nothing below the wires changed
set cells_after [cell_list]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "ECO: the cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
        error "ECO: cell $name was removed, moved or resized"
    }
}
foreach inst [dict keys $used] {
    $inst setDoNotTouch 1
    [$block findNet "[spare_group $inst]_tied"] setDoNotTouch 1
}

# Spares used, their distance from the cells they joined, and the paths through them
set channel [open $reports.spares.rpt w]
puts $channel [format "%-22s %-20s %-24s %8s %8s %8s %8s %8s %8s" spare master role mean_um far_um \
    slow_max slow_min fast_max fast_min]
set worst_setup ""
set worst_hold ""
dict for {inst entry} $used {
    lassign $entry role anchors
    lassign [centre $inst] x y
    set distances {}
    foreach anchor $anchors {
        lassign [centre $anchor] ax ay
        lappend distances [expr {(abs($ax - $x) + abs($ay - $y)) / double($units)}]
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    set far [tcl::mathfunc::max {*}$distances]
    set output [expr {[string match *_flop [$inst getName]] ? "QN" : "Y"}]
    set slacks {}
    foreach {corner delay} {slow max slow min fast max fast min} {
        set slack [worst_slack "[$inst getName]/$output" $corner $delay]
        if {$slack eq ""} {
            error "ECO: no timed path through [$inst getName]/$output at $corner $delay"
        }
        lappend slacks [format %.1f $slack]
        if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
            set worst_setup $slack
        }
        if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
            set worst_hold $slack
        }
    }
    puts $channel [format "%-22s %-20s %-24s %8.1f %8.1f %8s %8s %8s %8s" [$inst getName] \
        [[$inst getMaster] getName] $role $mean $far {*}$slacks]
}
puts $channel "Spares used: [dict size $used], buffers for transition: $relieved, for hold: $buffered, nets rerouted: $rerouted"
puts $channel "Worst slack through a used spare: setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
close $channel
puts "ECO: [dict size $used] spares used, $rerouted nets rerouted, worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"
if {$worst_setup < 0 || $worst_hold < 0} {
    error "ECO: a path through a used spare misses timing"
}

timing_reports eco2
clock_reports eco2
save_stage 5_4_fill
