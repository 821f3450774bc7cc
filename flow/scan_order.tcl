# Scan chains ordered again on the built clock tree, leaf cluster by leaf cluster

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
load_stage 4_1_cts

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build/reports/4_2_scan_order

proc distance {from to} {
    expr {abs([centre $from x] - [centre $to x]) + abs([centre $from y] - [centre $to y])}
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc driven_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# A leaf is whatever drives the clock pin: a leaf buffer or a clock gate.
proc leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    set source [driver $net]
    expr {$source eq "" ? [$net getName] : [$source getName]}
}

proc previous_flop {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set source [driver $net]
        if {$source eq "" || ![is_repeater $source]} {
            return $source
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# Repeaters left without loads, and the repeaters before them in turn
proc remove_unloaded {candidates keep} {
    set removed 0
    while {[llength $candidates]} {
        set inst [lindex $candidates 0]
        set candidates [lrange $candidates 1 end]
        if {$inst eq "" || [lsearch -exact $keep $inst] >= 0 || ![is_repeater $inst]} continue
        set out [driven_net $inst]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        if {$in ne "NULL" && [llength [$in getBTerms]] == 0} {
            lappend candidates [driver $in]
        }
    }
    return $removed
}

# Hops inside one cluster and their length, as the chains stand
proc hop_summary {chains} {
    set inside 0
    set hops 0
    set length 0
    foreach chain $chains {
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set from [lindex $chain [expr {$index - 1}]]
            set to [lindex $chain $index]
            incr hops
            incr inside [expr {[leaf $from] eq [leaf $to]}]
            incr length [distance $from $to]
        }
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    format "%d of %d hops inside one leaf cluster, %.0f um of hops" $inside $hops [expr {double($length) / $units}]
}

# Tree nodes are clock buffers and clock gates, found from each clock input back to the port.
proc clock_parent {node} {
    set inst [[ord::get_db_block] findInst $node]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach name {A CLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set source [driver [$pin getNet]]
            return [expr {$source eq "" ? "" : [$source getName]}]
        }
    }
    return ""
}

proc build_tree {flops} {
    global members children below parent_of
    foreach flop $flops {
        set node [leaf $flop]
        dict lappend members $node $flop
        set x [centre $flop x]
        set y [centre $flop y]
        while {$node ne ""} {
            if {![dict exists $below $node]} {
                dict set below $node {0 0 0}
            }
            lassign [dict get $below $node] sum_x sum_y count
            dict set below $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
            if {![dict exists $parent_of $node]} {
                set parent [clock_parent $node]
                dict set parent_of $node $parent
                dict lappend children $parent $node
            }
            set node [dict get $parent_of $node]
        }
    }
}

# At each node the next flop or branch is the one nearest to where the chain stands.
proc visit {node} {
    global members children below cursor
    set items {}
    if {[dict exists $members $node]} {
        foreach flop [dict get $members $node] {
            lappend items [list flop $flop [centre $flop x] [centre $flop y]]
        }
    }
    if {[dict exists $children $node]} {
        foreach child [dict get $children $node] {
            lassign [dict get $below $child] sum_x sum_y count
            lappend items [list node $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set order {}
    while {[llength $items]} {
        lassign $cursor cursor_x cursor_y
        set nearest 0
        set best -1
        for {set index 0} {$index < [llength $items]} {incr index} {
            lassign [lindex $items $index] kind item x y
            set gap [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
            if {$best < 0 || $gap < $best} {
                set best $gap
                set nearest $index
            }
        }
        lassign [lindex $items $nearest] kind item x y
        set items [lreplace $items $nearest $nearest]
        if {$kind eq "flop"} {
            lappend order $item
            set cursor [list $x $y]
        } else {
            lappend order {*}[visit $item]
        }
    }
    return $order
}

proc tree_order {flops start} {
    global members children below parent_of cursor
    set members {}
    set children {}
    set below {}
    set parent_of {}
    build_tree $flops
    set cursor $start
    visit ""
}

proc place_beside {inst flop} {
    set box [$flop getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

proc hop_buffer {flop net} {
    global scan_hop_buffer hop_buffers
    set block [ord::get_db_block]
    set name "scan_hop_[incr hop_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_hop_buffer] $name]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $out
    place_beside $buffer $flop
    return $out
}

proc stitch {chain entry exit} {
    global scan_hop_limit
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set previous $entry
    set last ""
    foreach flop $chain {
        if {$last ne "" && [distance $last $flop] > $scan_hop_limit * $units} {
            set previous [hop_buffer $last $previous]
        }
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        set last $flop
    }
    $exit connect $previous
}

set core_flops [scan_flops clk]
set port_flops [scan_flops cfg_clk]
set chain_count [expr {$scan_chains_core + 1}]

# Chains as stitched by location
set old_chains {}
foreach flop [concat $core_flops $port_flops] {
    set source [previous_flop $flop]
    if {$source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
        lappend old_chains [list $source $flop]
    }
}
puts "Stitch by location: [hop_summary $old_chains]"

# Chain ends
# The port buffers of scan_in and scan_out stay. A chain starts on the output of its input buffer
# and ends on the input of its output buffer.
set port_buffers {}
set loose {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [$net getITerms]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
        lappend port_buffers $buffer
        set net [driven_net $buffer]
    }
    set chain_entry($index) $net

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set source [driver [$scan_out getNet]]
    set exit_buffer($index) ""
    if {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
        lappend port_buffers $source
        set exit_buffer($index) $source
        set chain_exit($index) [$source findITerm A]
        lappend loose [driver [$chain_exit($index) getNet]]
        $chain_exit($index) disconnect
    } else {
        set chain_exit($index) $scan_out
        lappend loose $source
        $scan_out disconnect
    }
}

# Old chains cut
foreach flop [concat $core_flops $port_flops] {
    set pin [$flop findITerm SI]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        $pin disconnect
        lappend loose [driver $net]
    }
}
puts "Chain repeaters removed: [remove_unloaded $loose $port_buffers]"

# New order
# Hold at a hop depends on the clock path that its two flops do not share, which within one leaf
# cluster is only the leaf net. The walk goes depth first through the tree, so a chain that leaves
# a cluster moves to a sibling leaf before a cousin, and the walk over the clk flops is cut into
# equal chains.
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set start [list [$pin_box xMin] [$pin_box yMin]]
set sequence [tree_order $core_flops $start]
set count [llength $sequence]
set chains {}
for {set index 0} {$index < $scan_chains_core} {incr index} {
    set first [expr {$index * $count / $scan_chains_core}]
    set last [expr {($index + 1) * $count / $scan_chains_core - 1}]
    lappend chains [safe_end [lrange $sequence $first $last]]
}
lappend chains [safe_end [tree_order $port_flops $start]]

# Stitch
# An output buffer moves beside its chain's last flop, so that the wire to the pin hangs on the
# buffer and not on that flop's functional output.
set hop_buffers 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    stitch $chain $chain_entry($index) $chain_exit($index)
    set end [lindex $chain end]
    if {$exit_buffer($index) ne ""} {
        place_beside $exit_buffer($index) $end
    }
    puts "Chain $index: [llength $chain] flops, [expr {$index < $scan_chains_core ? "clk" : "cfg_clk"}], ends at [$end getName]"
}
puts "Leaf order: [hop_summary $chains], $hop_buffers hops buffered"

# Chain checks
set lengths [lmap chain $chains {llength $chain}]
set core_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    error "clk chains are not balanced: $core_lengths"
}
set scan_count [expr {[llength $core_flops] + [llength $port_flops]}]
if {[tcl::mathop::+ {*}$lengths] != $scan_count} {
    error "chains hold [tcl::mathop::+ {*}$lengths] of $scan_count scan flops"
}
foreach chain $chains {
    if {[string match *stage_1* [[lindex $chain end] getName]]} {
        error "a chain ends on synchronizer stage [[lindex $chain end] getName]"
    }
}

detailed_placement
check_placement -verbose

# Hold before repair, with scan_en free
estimate_parasitics -placement
read_constraints $hold_sdc
set_propagated_clock [all_clocks]
file mkdir $build/reports
report_worst_slack -min > $reports.hold.rpt
report_tns -min >> $reports.hold.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_count 1 -format end >> $reports.hold.rpt

save_stage 4_2_scan_order
