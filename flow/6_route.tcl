# ==============================================================================
# 6_route.tcl
# Detailed routing
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

read_guides $::env(GUIDE_FILE)

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[stage_args DETAILED_ROUTE_ARGS]

if {[info exists ::env(POST_DETAILED_ROUTE_TCL)]} {
  source $::env(POST_DETAILED_ROUTE_TCL)
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_antennas -report_file $::env(REPORTS_DIR)/6_route_antenna.rpt
global_connect

extract_wires
report_stage 6_route

write_db $::env(OUTPUT_DB)
