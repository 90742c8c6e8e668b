# ==============================================================================
# 6_groute.tcl
# Global routing, repair on routed estimates and antennas
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access, so they keep the largest share free.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/6_groute_congestion.rpt \
  {*}[stage_args GROUTE_EXTRA_ARGS]

estimate_parasitics -global_routing
report_stage 6_groute_first

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH) {*}[stage_args REPAIR_DESIGN_ARGS]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_groute_antenna.rpt

global_connect
estimate_parasitics -global_routing
report_stage 6_groute

write_db $::env(OUTPUT_DB)
write_guides $::env(GUIDE_FILE)
