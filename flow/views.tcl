# Hand-off views of the routed block, one a session: VIEW is abstract, liberty, func or shift

set view $::env(VIEW)
if {$view eq "liberty"} {
    # The timing model is written with the slow corner alone loaded, because with both loaded the
    # model takes slow clock-to-output times at the fast corner.
    set session_corners slow
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set views $build/views
file mkdir $views

read_db $build/6_final.odb
source $platform/setRC.tcl

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/khella_du.lef
    exit
}

read_spef $build/6_final.spef

if {$view eq "liberty"} {
    # The model is timed without the driving cell at the clock port, which would otherwise be
    # counted into every arc and show the top a better hold than flat timing does.
    set model_constraints $views/model_constraints
    file mkdir $model_constraints
    foreach name {func.sdc grade.tcl} {
        set channel [open constraints/$name]
        set text [read $channel]
        close $channel
        set channel [open $model_constraints/$name w]
        puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text ""]
        close $channel
    }
    read_constraints $model_constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -corner slow -library_name khella_du_ss_aged -cell_name khella_du $views/khella_du_ss_aged.lib
    exit
}

# Constraints of one mode, with the port budgets counted from this tree's mean arrival
read_constraints constraints/$view.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $views/khella_du.$view.sdc
