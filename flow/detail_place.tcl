# Port buffers, design rule repair and legal placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_3_stitch

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Supplies
# The grid check follows shapes only, so a supply pin that has no net at all is looked for first.
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner with the grade, on estimated wires and ideal clocks
estimate_parasitics -placement
file mkdir $build/reports
set reports $build/reports/3_4_detail
report_worst_slack -max > $reports.wns.rpt
report_tns -max >> $reports.wns.rpt
report_worst_slack -min >> $reports.wns.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_count 1 -format end > $reports.ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_count 1 -fields {slew cap fanout} -digits 1 > $reports.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports.drv.rpt
report_design_area >> $reports.wns.rpt

# Every endpoint timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {$unconstrained ne ""} {
    puts $unconstrained
    error "unconstrained endpoints in the placed design"
}

save_stage 3_4_detail
