# Scan chains as the stitched layout connects them, and a netlist for the shift simulation

set input $::env(SCAN_INPUT)
set out $::env(SCAN_OUT)
set patch [expr {[info exists ::env(SCAN_PATCH)] ? $::env(SCAN_PATCH) : ""}]

# Design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[string match *.def $input]} {
    read_def $input
} else {
    foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $library
    }
    read_verilog $input
    link_design khella_du
}
set block [ord::get_db_block]

# Chain continuation
# A net carries the chain on to the scan input of a flop or to a scan output, through buffers
# and inverters only. Other loads are functional and dead ends for the trace.
proc destinations {net parity {depth 0}} {
    set found {}
    if {$depth > 32} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set flip [regexp {^(INV|CKINV)} $master]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[destinations [$pin getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    return $found
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_of
    if {$net eq "NULL"} {
        return none
    }
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set source none
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq "none"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_of($net) $source
    return $source
}

# One chain from its scan input: {flops parity end fault loads}, where loads holds the parity
# from the scan input to each flop's stored value
proc trace_chain {index} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        return [list {} 0 none "scan_in\[$index\] is not connected" {}]
    }
    set net [$scan_in getNet]
    set flops {}
    set loads {}
    set parity 0
    set seen {}
    while 1 {
        set hops [destinations $net 0]
        if {[llength $hops] == 0} {
            set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
            return [list $flops $parity none "cut after $last" $loads]
        }
        if {[llength $hops] > 1} {
            set names [lmap hop $hops {[lindex $hop 1] getName}]
            return [list $flops $parity none "branches into [join $names {, }]" $loads]
        }
        lassign [lindex $hops 0] kind object hop_parity
        set parity [expr {$parity ^ $hop_parity}]
        if {$kind eq "port"} {
            return [list $flops $parity [$object getName] "" $loads]
        }
        if {[dict exists $seen $object]} {
            return [list $flops $parity none "loops back to [$object getName]" $loads]
        }
        dict set seen $object 1
        lappend flops $object
        lappend loads $parity
        set parity [expr {$parity ^ 1}]
        set net [output_net $object]
        if {$net eq "NULL"} {
            return [list $flops $parity none "cut after [$object getName]" $loads]
        }
    }
}

proc trace_all {} {
    global chains
    for {set index 0} {$index < 16} {incr index} {
        set chains($index) [trace_chain $index]
    }
}

trace_all

# Test edits
# A patch line names chain positions, counted from 1 at the scan input:
#   cut CHAIN POSITION            leaves that flop's scan input open
#   swap CHAIN POSITION POSITION  exchanges the scan inputs of two flops
if {$patch ne ""} {
    set channel [open $patch]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        set words [regexp -all -inline {\S+} $line]
        set flops [lindex $chains([lindex $words 1]) 0]
        switch [lindex $words 0] {
            cut {
                set flop [lindex $flops [expr {[lindex $words 2] - 1}]]
                [$flop findITerm SI] disconnect
                puts "patch: scan input of [$flop getName] left open"
            }
            swap {
                set first [[lindex $flops [expr {[lindex $words 2] - 1}]] findITerm SI]
                set second [[lindex $flops [expr {[lindex $words 3] - 1}]] findITerm SI]
                set first_net [$first getNet]
                set second_net [$second getNet]
                $first disconnect
                $second disconnect
                $first connect $second_net
                $second connect $first_net
                puts "patch: scan inputs of [[$first getInst] getName] and [[$second getInst] getName] swapped"
            }
            default {
                error "unknown patch line: $line"
            }
        }
    }
    close $channel
    trace_all
}

# Chain list, tab separated: index, flops, parity, clocks, end, fault
set on_chain {}
set report [open $out/chains.txt w]
for {set index 0} {$index < 16} {incr index} {
    lassign $chains($index) flops parity end fault
    set clocks {}
    foreach flop $flops {
        dict set on_chain $flop $index
        dict set clocks [clock_source [[$flop findITerm CLK] getNet]] 1
    }
    set clocks [join [lsort [dict keys $clocks]] ,]
    if {$clocks eq ""} {
        set clocks none
    }
    if {$fault eq "" && $end ne "scan_out\[$index\]"} {
        set fault "ends at $end"
    }
    puts $report [join [list $index [llength $flops] $parity $clocks $end $fault] \t]
}

# Scan flops that no chain reaches
set orphans {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [dict exists $on_chain $inst]} continue
    lappend orphans [$inst getName]
}
puts $report [join [list orphans [llength $orphans] [join [lrange $orphans 0 9] " "]] \t]
close $report

# Flop list, tab separated: chain, position from the scan input, load parity, instance
set listing [open $out/flops.txt w]
for {set index 0} {$index < 16} {incr index} {
    lassign $chains($index) flops parity end fault loads
    set position 0
    foreach flop $flops load $loads {
        incr position
        puts $listing [join [list $index $position $load [$flop getName]] \t]
    }
}
close $listing

# Netlist without the cells that have no signal pins (taps, fill)
set physical {}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set used [$master getName] 1
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        dict set physical [$master getName] 1
    }
}
set masters [open $out/masters.txt w]
puts $masters [join [lsort [dict keys $used]] \n]
close $masters
write_verilog -remove_cells [dict keys $physical] $out/netlist.v
