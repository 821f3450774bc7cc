# Layout picture of the last placed stage

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.1 $::env(PICTURE)
