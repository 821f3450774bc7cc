# Fillers in every gap of the rows

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage 5_3_eco

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage 5_4_fill
