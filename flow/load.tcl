# Shared by every stage: kit views, the design, constraints

source [file join [file dirname [info script]] config.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Kit and macro views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $library
}

proc load_stage {stage} {
    global build place_sdc platform dont_use_cells
    read_db $build/$stage.odb
    read_sdc $place_sdc
    source $platform/setRC.tcl
    # Clock wires are estimated as M5, where the trunks will run, not at the platform's mean.
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
