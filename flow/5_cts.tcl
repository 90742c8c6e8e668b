# ==============================================================================
# 5_cts.tcl
# Clock trunk, clock trees and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The SPI fence has placed the SCK logic by the SPI pads. It is lifted before
# the trees, because the tree builder strings its buffers round a fence that
# they may not enter.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Spare flops are marked don't touch, which bars the tree builder and the
# second stitch from their clock and scan pins, so the mark is lifted until
# the chains are stitched again.
set marked_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend marked_flops $inst
  }
}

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
# to the nearest leaf net that the tree reaches through buffers alone, among
# those with room for one more load under the kit's fanout limit.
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
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    }
  }
  if {$register_loads == 0 || $loads >= $::env(CTS_CLUSTER_SIZE) || ![buffered_from_root $net $root_net]} {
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

# ------------------------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------------------------

# Chains stitched by location hop between subtrees that part high up in the
# tree, where the derate on the unshared clock path makes most hops miss hold
# in shift. The same flops are stitched again in the order of a walk of the
# test clock's tree, so that neighbours in a chain share a leaf or a near
# branch, in chains of equal length.
proc tree_loads {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_sdf*" $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {([string match "sg13g2_buf*" $master] && $pin eq "A")
              || ([string match "sg13g2_inv*" $master] && $pin eq "A")
              || ([string match "sg13g2_mux2*" $master] && $pin eq "A1")
              || ([string match "sg13g2_*lgcp*" $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list $inst [$output getNet]]
        }
      }
    }
  }
  return [list $flops $branches]
}

# Items of one net are visited nearest first from the last flop placed.
proc walk_tree {net} {
  global walk_order walk_x walk_y walk_seen
  if {[dict exists $walk_seen [$net getName]]} {
    return
  }
  dict set walk_seen [$net getName] 1
  lassign [tree_loads $net] flops branches
  set items {}
  foreach flop $flops {
    lappend items [list flop $flop {*}[$flop getLocation]]
  }
  foreach branch $branches {
    lappend items [list branch [lindex $branch 1] {*}[[lindex $branch 0] getLocation]]
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind object x y
      set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend walk_order $object
      set walk_x $x
      set walk_y $y
    } else {
      walk_tree $object
    }
  }
}

# The PCLK_IN and SCK subtrees behind the test muxes are walked on their own.
# Each chain starts with a share of the PCLK_IN flops, as the scan input is a
# video input pad, then takes its share of the CORE_CLK walk. The SCK flops
# end chain 0, which leaves on the south-east VOUT_RGB pad.
proc walk_from {net start_x start_y} {
  global walk_order walk_x walk_y
  set walk_order {}
  set walk_x $start_x
  set walk_y $start_y
  walk_tree $net
  return $walk_order
}

proc mux_output {pattern} {
  set muxes [get_cells $pattern]
  if {[llength $muxes] != 1} {
    error "expected one cell for $pattern, found [llength $muxes]"
  }
  return [[[ord::get_db_block] findInst [get_full_name $muxes]] findITerm X]
}

set walk_seen [dict create]
lassign [[[$block findInst u_pad_VIN_RGB_0] findITerm p2c] getAvgXY] found vin_x vin_y
set pclk_flops [walk_from [[mux_output u_core/u_pclk_mux/*] getNet] $vin_x $vin_y]
lassign [[mux_output u_core/u_sck_mux/*] getAvgXY] found sck_x sck_y
set sck_flops [walk_from [[mux_output u_core/u_sck_mux/*] getNet] $sck_x $sck_y]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set core_flops [walk_from $pad_net $pad_x $pad_y]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set walked [concat $pclk_flops $core_flops $sck_flops]
set core_clock_flops $core_flops
if {[llength $walked] != $scan_flops || [llength [lsort -unique $walked]] != $scan_flops} {
  error "the tree walk reaches [llength $walked] of $scan_flops scan flops"
}

# The chain's tail is found from the pad side: the VOUT_RGB scan mux's test
# input carries the last flop's Q.
proc scan_out_input {chain} {
  set pad_input [[[ord::get_db_block] findInst u_pad_VOUT_RGB_$chain] findITerm c2p]
  set driver [[$pad_input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match "sg13g2_mux2_*" [[[$driver getInst] getMaster] getName]]} {
    error "VOUT_RGB\[$chain\] has no scan mux in front of its pad"
  }
  return [[$driver getInst] findITerm A1]
}

set chain_count $::env(SCAN_CHAINS)
set report [open $::env(SCAN_CHAIN_REPORT) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $scan_flops / $chain_count - $chain * $scan_flops / $chain_count}]
  set pclk_first [expr {$chain * [llength $pclk_flops] / $chain_count}]
  set pclk_last [expr {($chain + 1) * [llength $pclk_flops] / $chain_count - 1}]
  set order [lrange $pclk_flops $pclk_first $pclk_last]
  set tail_flops [expr {$chain == 0 ? $sck_flops : {}}]
  set core_count [expr {$length - [llength $order] - [llength $tail_flops]}]
  lappend order {*}[lrange $core_flops 0 [expr {$core_count - 1}]]
  set core_flops [lrange $core_flops $core_count end]
  lappend order {*}$tail_flops

  # A chain never ends on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  for {set index $end} {$index >= 0 && [string match "*stage1_q*" [[lindex $order $index] getName]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set swap [lindex $order $index]
    lset order $index [lindex $order $end]
    lset order $end $swap
  }

  set previous [[[$block findInst u_pad_VIN_RGB_$chain] findITerm p2c] getNet]
  foreach inst $order {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "[$inst getName] has no Q net"
    }
  }
  set tail [scan_out_input $chain]
  $tail disconnect
  $tail connect $previous

  puts $report "chain $chain length [llength $order] in u_pad_VIN_RGB_$chain out u_pad_VOUT_RGB_$chain"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $report
puts "scan chains: $scan_flops flops in $chain_count chains along the tree"

foreach inst $marked_flops {
  $inst setDoNotTouch 1
}

# Port budgets and crossings are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
propagate_clocks

estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SCK test clock balance
# ------------------------------------------------------------------------------

# Only a build that sets a reach does this. In shift the SCK registers are
# clocked through the mux and the whole SCK tree, so the nearest leaf leaves
# them late when that tree is deep. The test input then moves to the CORE_CLK
# net within reach of the mux at which the SCK registers' mean arrival in
# shift comes nearest to the CORE_CLK registers' mean. The arrival at each
# net's driver stands for the net, and the shift mode's first scene is the
# slow corner.
if {[info exists ::env(SCK_TEST_CLOCK_REACH)]} {
  proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }

  proc driver_arrival {net} {
    return [get_property [get_pins [[net_driver $net] getName]/X] arrival_max_rise]
  }

  set_mode shift
  set sck_pins [lmap inst $sck_flops {get_pins [$inst getName]/CLK}]
  set core_pins [lmap inst $core_clock_flops {get_pins [$inst getName]/CLK}]
  if {[llength $sck_pins] == 0 || [llength $core_pins] == 0} {
    error "SCK test clock balance: [llength $sck_pins] SCK and [llength $core_pins] CORE_CLK registers found"
  }
  set core_mean [mean_arrival $core_pins]
  set sck_offset [expr {[mean_arrival $sck_pins] - [driver_arrival $leaf_net]}]

  set sck_mux [$sck_test_input getInst]
  lassign [$sck_mux getLocation] mux_x mux_y
  set reach [expr {round($::env(SCK_TEST_CLOCK_REACH) * $dbu)}]
  set best_net ""
  set best_error -1
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root_net} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$net ne $leaf_net} {
      incr loads
    }
    lassign [$driver getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) > $reach || $loads > $::env(CTS_CLUSTER_SIZE)
        || ![buffered_from_root $net $root_net]} {
      continue
    }
    set error [expr {abs([driver_arrival $net] + $sck_offset - $core_mean)}]
    if {$best_error < 0 || $error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  if {$best_net eq ""} {
    error "SCK test clock balance: no CORE_CLK net within $::env(SCK_TEST_CLOCK_REACH) um of the mux"
  }
  puts [format "SCK test clock balance: SCK registers %.3f ns after the CORE_CLK mean of %.3f ns from %s" \
    [expr {[mean_arrival $sck_pins] - $core_mean}] $core_mean [$leaf_net getName]]
  $sck_test_input disconnect
  $sck_test_input connect $best_net
  estimate_parasitics -placement
  puts [format "SCK test clock balance: mux test input on %s, SCK registers %.3f ns after the CORE_CLK mean" \
    [$best_net getName] [expr {[mean_arrival $sck_pins] - [mean_arrival $core_pins]}]]
}

report_stage 5_cts_tree

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

# Only a build that sets a read slack target runs the SRAMs' clocks early.
if {[info exists ::env(SRAM_READ_SLACK_TARGET)]} {
  source $::env(FLOW_DIR)/sram_clock_lead.tcl
  report_stage 5_cts_lead
}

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
