# Netlist copy of a layout in which rst_n no longer reaches the core registers in scan mode

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SCAN_INPUT)
set block [ord::get_db_block]

# Nets of a port, through the input buffers
proc port_nets {block port} {
    set nets [list [[$block findBTerm $port] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    return $nets
}

# The bypass gate takes both scan_mode and rst_n. Its rst_n input moves to scan_mode, so that
# in scan mode the core synchronizers' outputs stay high whatever rst_n does.
set mode_nets [port_nets $block scan_mode]
set cut 0
foreach net [port_nets $block rst_n] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set mode_net NULL
        foreach pin [$inst getITerms] {
            if {[$pin getNet] in $mode_nets} {
                set mode_net [$pin getNet]
            }
        }
        if {$mode_net eq "NULL"} continue
        $iterm disconnect
        $iterm connect $mode_net
        puts "cut: [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] moved from [$net getName] to scan_mode"
        incr cut
    }
}
if {$cut != 1} {
    error "expected one gate on scan_mode and rst_n, found $cut"
}
write_verilog $::env(SCAN_NETLIST)
