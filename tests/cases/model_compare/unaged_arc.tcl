# Bad model: ren_valid[0]'s late clock-to-output tables without the aging factor (tclsh unaged_arc.tcl MODEL OUT)

lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set pin ""
set late 0
set in_table 0
set scaled 0
set result {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set late 1
    } elseif {[regexp {^\s*sdf_cond} $line]} {
        set late 0
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_table 1
    } elseif {[regexp {^\s*\}} $line]} {
        set in_table 0
    } elseif {$pin eq "ren_valid\[0\]" && $late && $in_table && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] { format %.2f [expr {$value / 1.07}] }]
        set line "$head\"[join $values ,]\"$tail"
        incr scaled
    }
    lappend result $line
}
if {!$scaled} {
    puts stderr "unaged_arc: no late clock-to-output table of ren_valid\[0\] in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
puts "unaged_arc: $scaled table rows of ren_valid\[0\] divided by 1.07"
