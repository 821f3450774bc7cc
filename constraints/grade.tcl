# Ten-year grade, applied on top of the kit's own limits

# Corner of this session
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set grade_role $::env(FLOW_CORNER)
} else {
    set grade_role slow
}

# Installed kit
if {[info exists ::env(PLATFORM_DIR)]} {
    set grade_kit $::env(PLATFORM_DIR)
} else {
    set grade_kit [file join $::env(FLOW_HOME) platforms asap7]
}
set grade_corner_tag [dict get {slow SS typical TT fast FF} $grade_role]

# Transition limits
# The kit's register library gives the default limit of this corner. The grade may only lower it.
set grade_kit_transition 1e9
set grade_library [lindex [glob [file join $grade_kit lib NLDM asap7sc7p5t_SEQ_LVT_${grade_corner_tag}_nldm_*.lib]] 0]
set grade_channel [open $grade_library]
while {[gets $grade_channel line] >= 0} {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> grade_kit_transition]} break
}
close $grade_channel
set_max_transition [expr {min(150.0, $grade_kit_transition)}] [current_design]
set_max_transition -clock_path [expr {min(80.0, $grade_kit_transition)}] [all_clocks]

# Cell and wire derates
# Late cells carry 5% OCV times 7% end-of-life aging. At the fast corner the clock path stays fresh,
# so hold there is judged unaged, while setup is aged at both corners.
set grade_aged [expr {1.05 * 1.07}]
set grade_clock_late [expr {$grade_role eq "fast" ? 1.05 : $grade_aged}]
set_timing_derate -late -cell_delay -data $grade_aged
set_timing_derate -late -cell_delay -clock $grade_clock_late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Macros with a typical view only
# Each kit macro whose Liberty names no corner gets 10% OCV, aged on the late side.
foreach grade_view [glob -nocomplain [file join $grade_kit lib NLDM *.lib]] {
    set grade_macro [file rootname [file tail $grade_view]]
    if {[regexp {_(SS|TT|FF)_} $grade_macro]} continue
    set grade_cells [get_lib_cells -quiet */$grade_macro]
    if {![llength $grade_cells]} continue
    set_timing_derate -late -cell_delay [expr {1.10 * 1.07}] $grade_cells
    set_timing_derate -early -cell_delay 0.90 $grade_cells
}
