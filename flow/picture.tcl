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

# Supply wires are left out so that the cells and macros show.
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
