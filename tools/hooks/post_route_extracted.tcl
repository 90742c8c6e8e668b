# ==============================================================================
# post_route_extracted.tcl
# Timing repair on sign-off's extraction after detailed routing
# ==============================================================================

# Each round reads the parasitics of OpenROAD's extraction with sign-off's
# capacitance bounds (extract_wires), and ends the repair once setup and hold
# meet their margins. Otherwise the cells that repair adds, resizes or moves
# lose their wires, which global and detailed routing then lay again.
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

set setup_margin $::env(POST_ROUTE_SETUP_MARGIN)
set hold_margin  $::env(POST_ROUTE_HOLD_MARGIN)
for {set round 1} {1} {incr round} {
  extract_wires
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "post-route round %d: setup %.3f ns, hold %.3f ns on extracted wires" $round $setup $hold]
  if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "post-route: margins met, no repair"
    break
  }
  if {$round > $::env(POST_ROUTE_ROUNDS)} {
    puts "post-route: margins missed after $::env(POST_ROUTE_ROUNDS) rounds"
    break
  }

  set before [placed_cells]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH) {*}[stage_args REPAIR_DESIGN_ARGS]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set touched 0
  set after [placed_cells]
  set block [ord::get_db_block]
  dict for {name cell} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  global_route -end_incremental
  puts "post-route round $round: wires of $touched nets laid again"
  detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    {*}[stage_args DETAILED_ROUTE_ARGS]
}
