# ==============================================================================
# 5_cts.tcl
# Clock trunk, clock trees and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# CORE_CLK trunk
# ------------------------------------------------------------------------------

# CORE_CLK enters at the south centre. A chain of buffers carries it up the
# spine to a root at the core centre, from which the tree reaches both channels,
# the north band and the south of the spine.
set clock_pad [$block findInst u_pad_CORE_CLK]
if {$clock_pad eq "NULL"} {
  error "pad u_pad_CORE_CLK is missing"
}
set pad_pin [$clock_pad findITerm p2c]
set pad_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found start_x start_y
if {!$found} {
  error "u_pad_CORE_CLK/p2c has no shape"
}

set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]
set stages [expr {int(ceil(double($root_y - $start_y) / $step))}]

set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

set trunk {}
set previous $pad_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master "core_clk_trunk_buffer_$stage"]
  set y [expr {$start_y + ($root_y - $start_y) * $stage / $stages}]
  $buffer setLocation $root_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "core_clk_trunk_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  lappend trunk $buffer $net
  set previous $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
set root_net $previous

# The trunk is kept as built, and the tree starts from its last net.
foreach object [lrange $trunk 0 end-1] {
  $object setDoNotTouch 1
}
puts "clock trunk: $stages buffers from ([expr {$start_x / $dbu}], [expr {$start_y / $dbu}]) to\
  ([expr {$root_x / $dbu}], [expr {$root_y / $dbu}]) um, [llength $loads] loads on [$root_net getName]"

# ------------------------------------------------------------------------------
# Test clock muxes
# ------------------------------------------------------------------------------

# Placement pulls u_pclk_mux and u_sck_mux towards the CORE_CLK root, because
# their test inputs sit on it. Each is moved to the middle of its own registers,
# so that the PCLK_IN tree stays in the north band and the SCK tree in the
# south. Their test inputs are kept off CORE_CLK while the trees are built and
# joined to the root after, so that CORE_CLK is not balanced against them.
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set location [[$iterm getInst] getLocation]
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set test_inputs {}
foreach mux [get_cells {u_core/u_pclk_mux/* u_core/u_sck_mux/*}] {
  set inst [$block findInst [get_full_name $mux]]
  $inst setLocation {*}[load_centre [[$inst findITerm X] getNet]]
  set test_input [$inst findITerm A1]
  if {[$test_input getNet] ne $root_net} {
    error "[$inst getName]/A1 is not on the CORE_CLK root"
  }
  $test_input disconnect
  lappend test_inputs $test_input
}
if {[llength $test_inputs] != 2} {
  error "expected the two test clock muxes, found [llength $test_inputs]"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_TRUNK_BUFFER) \
  {*}[stage_args CTS_EXTRA_ARGS]

foreach test_input $test_inputs {
  $test_input connect $root_net
}

# ------------------------------------------------------------------------------
# SCK mux test input
# ------------------------------------------------------------------------------

# In shift the SCK mux carries CORE_CLK to the SPI registers. Taken from the
# root, they were clocked 2 ns ahead of the core mean, so the test input moves
# to the nearest leaf net that the tree reaches through buffers alone.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc buffered_from_root {net root_net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq $root_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set sck_test_input ""
foreach test_input $test_inputs {
  if {[string match "*u_sck_mux*" [[$test_input getInst] getName]]} {
    set sck_test_input $test_input
  }
}
if {$sck_test_input eq ""} {
  error "the SCK mux test input was not found"
}

lassign [[$sck_test_input getInst] getLocation] mux_x mux_y
set leaf_net ""
set leaf_distance -1
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $root_net} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
    continue
  }
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    }
  }
  if {$register_loads == 0 || ![buffered_from_root $net $root_net]} {
    continue
  }
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$leaf_distance < 0 || $distance < $leaf_distance} {
    set leaf_net $net
    set leaf_distance $distance
  }
}
if {$leaf_net eq ""} {
  error "no CORE_CLK leaf net found for the SCK mux"
}
$sck_test_input disconnect
$sck_test_input connect $leaf_net
puts "SCK mux test input on [$leaf_net getName], [expr {$leaf_distance / $dbu}] um from the mux"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left open after the tree"
    }
  }
}

# Port budgets and crossings are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
propagate_clocks

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_stage 5_cts_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH) {*}[stage_args REPAIR_DESIGN_ARGS]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_endpoints

estimate_parasitics -placement
report_stage 5_cts
report_cts -out_file $::env(REPORTS_DIR)/5_cts_tree.rpt

write_db $::env(OUTPUT_DB)
