# Netlist of a placed database for the equivalence check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Scan outputs
# The chains drive scan_out only in the layout, while the RTL ties it low, so the ports go from
# this copy as they go from the reference. Their nets stay as inner nets.
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

# Cells without a signal pin (taps, fill) have no function to compare
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
