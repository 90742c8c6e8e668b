# ==============================================================================
# final_picture.tcl
# Picture of the routed chip for the README
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# About 800 pixels across the die. Fill cells are hidden so that the logic shows.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE)
