# Synthesis of Khella-DU; make passes the files and settings in the environment

# Libraries: LVT first (flops and clock cells), SLVT for late paths, macros last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# Sources
read_rtl -top $::env(SYNTH_TOP) -parameter PREGS=$::env(PREGS) {*}$::env(SYNTH_RTL)

# Registers as written
# Registers stay with their RTL names and polarity so that sign-off's RTL match and the scan
# chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints and the layout estimate
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those that are always open in functional mode
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

# Words after the script name go to synthesize (the stages for the equivalence check)
synthesize -effort $::env(SYNTH_EFFORT) {*}$argv

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/checks.rpt
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
write_netlist $::env(SYNTH_NETLIST)
