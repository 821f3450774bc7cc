# Final database, netlist and parasitics, with the timing and clock reports

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage 5_4_fill
set reports $build/reports/6_final

# The database and DEF go out before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $physical_cells $build/6_final.v

# The kit's rules hold one extraction model, so a single SPEF serves the slow and the fast corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_constraints $place_sdc
set_propagated_clock [all_clocks]
timing_reports 6_final
clock_reports 6_final

report_wire_length -summary -detailed_route > $reports.wires.rpt
