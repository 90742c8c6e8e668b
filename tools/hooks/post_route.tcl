# ==============================================================================
# post_route.tcl
# Router's own timing repair on extracted wires
# ==============================================================================

# Hold and setup are repaired on the extracted routes, and the touched nets are
# routed again. Rounds that end worse are taken back by the command itself.
repair_routed_timing -rounds 2 \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)]
