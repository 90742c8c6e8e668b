# ==============================================================================
# picture.tcl
# Layout picture of a DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -resolution 2.0 $::env(PICTURE)
