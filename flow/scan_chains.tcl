# Chain procedures shared by the stitch after global placement and the ordering after the tree

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst axis} {
    set box [$inst getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

proc output_net {flop} {
    set pin [$flop findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    }
    return [$pin getNet]
}

# A chain must not end on a synchronizer's first stage, which would then drive the scan output.
proc safe_end {chain} {
    set last [lindex $chain end]
    if {[string match *stage_1* [$last getName]] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}
