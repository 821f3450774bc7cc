# Scan chains stitched by location: chains 0 to 14 on clk, chain 15 on cfg_clk

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
load_stage 3_2_spares

set block [ord::get_db_block]

# A chain runs east along the upper half of its band and back west along the lower half, so both
# of its ends lie near the scan pins on the west edge.
proc band_order {flops} {
    set by_y [lsort -integer -command {apply {{a b} {expr {[centre $a y] - [centre $b y]}}}} $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lrange $by_y 0 [expr {$half - 1}]]
    set upper [lrange $by_y $half end]
    set east [lsort -command {apply {{a b} {expr {[centre $a x] - [centre $b x]}}}} $upper]
    set west [lsort -command {apply {{a b} {expr {[centre $b x] - [centre $a x]}}}} $lower]
    return [concat $east $west]
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # The scan output keeps its port buffer, which now reads the last flop.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set driver ""
    foreach pin [[$scan_out getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $previous
    } else {
        $scan_out disconnect
        $scan_out connect $previous
    }
}

# Core chains in bands by height
set core_flops [scan_flops clk]
set core_flops [lsort -command {apply {{a b} {expr {[centre $a y] - [centre $b y]}}}} $core_flops]
set count [llength $core_flops]
for {set index 0} {$index < $scan_chains_core} {incr index} {
    set first [expr {$index * $count / $scan_chains_core}]
    set last [expr {($index + 1) * $count / $scan_chains_core - 1}]
    set chain [safe_end [band_order [lrange $core_flops $first $last]]]
    stitch $chain $index
    puts "Chain $index: [llength $chain] flops, clk, ends at [[lindex $chain end] getName]"
}

# Register-port chain
set port_chain [safe_end [band_order [scan_flops cfg_clk]]]
stitch $port_chain $scan_chains_core
puts "Chain $scan_chains_core: [llength $port_chain] flops, cfg_clk, ends at [[lindex $port_chain end] getName]"

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set net [$pin getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        puts "Removed unloaded [$inst getName]"
        odb::dbInst_destroy $inst
    }
}

# Placement again with the chain wires
global_placement -timing_driven -routability_driven -incremental -density $place_density \
    -keep_resize_below_overflow $place_keep_resize

save_stage 3_3_stitch
