# Every plain flop becomes its scan twin, with its scan enable on scan_en

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twin has two more pins, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan flops: $swapped swapped"

# Flops left plain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
        puts "Not scanned: [$inst getName] ([$master getName])"
    }
}

save_stage 2_4_scan
