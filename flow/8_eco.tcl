# ==============================================================================
# 8_eco.tcl
# Timing and slew repair round on the routed chip
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's own parasitics are used when a run left them for this layout, one
# file a corner, named after the corner. Files older than the database belong
# to an earlier layout, and the wires are extracted here instead.
set spef_files {}
foreach corner $::env(CORNERS) {
  set found [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  if {[llength $found] == 1 && [file mtime [lindex $found 0]] > [file mtime $::env(INPUT_DB)]} {
    dict set spef_files $corner [lindex $found 0]
  }
}

if {[dict size $spef_files] == [llength $::env(CORNERS)]} {
  foreach scene $::timing_scenes {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene [dict get $spef_files $corner]
  }
  puts "eco: parasitics of sign-off from $::env(ECO_SPEF_DIR)"
} else {
  extract_wires
  puts "eco: no sign-off parasitics for this layout, wires extracted"
}
report_stage 8_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH) {*}[stage_args REPAIR_DESIGN_ARGS]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[stage_args DETAILED_ROUTE_ARGS]
check_antennas -report_file $::env(REPORTS_DIR)/8_eco_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [list $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)

extract_wires
report_stage 8_eco
