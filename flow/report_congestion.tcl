# ==============================================================================
# report_congestion.tcl
# Global routing estimate of the placed design
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The placed design is only judged here, so congestion is reported, not repaired.
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
