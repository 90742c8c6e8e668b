# ==============================================================================
# 4_dpl.tcl
# Design repair and detailed placement
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies
check_endpoints

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(IO_BONDPAD_NAME) $::env(OUTPUT_NETLIST)
