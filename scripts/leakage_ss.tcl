# Leakage of a final layout's cells at the slow corner (SS, 0.63 V, 100 C), which the sign-off's
# power check, run at TT, does not give. Leakage needs no activity, so no SDC or workload is read.
# The banks' view is the project's copy without power tables, so they count zero here.
#
# make leakage runs it on each final layout with the variables that the Makefile exports. It prints
# report_power's table, whose Total row's Leakage column is the figure, in W, and fails if the table
# has no such row.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_def $::env(LEAK_DEF)
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $text -> leakage]} {
    error "leakage_ss: report_power printed no Total row"
}
puts [format "LEAKAGE_SS_MW %.3f %s" [expr {$leakage * 1000.0}] $::env(LEAK_DEF)]
