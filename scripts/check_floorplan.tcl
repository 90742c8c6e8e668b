# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

set max_pads_per_side 22
set pads_per_side     {west 22 north 22 east 22 south 15}
set supplies_per_side {
  west  {vdd 1 vss 1 iovdd 1 iovss 0}
  north {vdd 1 vss 1 iovdd 1 iovss 1}
  east  {vdd 1 vss 1 iovdd 0 iovss 1}
  south {vdd 1 vss 1 iovdd 2 iovss 2}
}
set chain_count       8
set chain_spread      0.05
set tree_fanout       8
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers     {TopMetal1 TopMetal2}
set supply_nets       {VDD VSS IOVDD IOVSS}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The utilization ceiling is a setting of each release. A floor, where one is
# set, is reported beside it and fails nothing, since the routed cell area
# moves by up to 1% between runs on one outline.
if {![info exists ::env(UTILIZATION_CEILING)]} {
  puts "FAIL: no UTILIZATION_CEILING setting"
  exit 1
}
set max_utilization $::env(UTILIZATION_CEILING)
set min_utilization [expr {[info exists ::env(UTILIZATION_FLOOR)] ? $::env(UTILIZATION_FLOOR) : ""}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "pass: $message"
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
set cells {}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match "sg13g2_IOPad*" [$master getName]]} {
    lappend pads $inst
  } elseif {[string match "CORE*" $type] && $type ne "CORE_SPACER" \
      && ![string match "sg13g2_decap*" [$master getName]] \
      && ![string match "sg13g2_fill*" [$master getName]]} {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard-cell area without fill and decap, over the core less the macros.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= $macro_area || [llength $cells] == 0} {
  fail "no core area or no standard cells to measure"
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set figures [format "%.2f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
  if {$utilization > $max_utilization} {
    fail "utilization $figures is above $max_utilization%"
  } elseif {$min_utilization eq ""} {
    pass "utilization $figures"
  } elseif {$utilization < $min_utilization} {
    pass "utilization $figures, below the band of $min_utilization% to $max_utilization%"
  } else {
    pass "utilization $figures, within the band of $min_utilization% to $max_utilization%"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs and halos
# ------------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keep_outs {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend keep_outs [list [plain_name $inst] [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
    [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    fail "cell [plain_name $inst] is not placed"
    continue
  }
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "cell [plain_name $inst] lies outside the core"
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlaps $box [lindex $keep_out 1]]} {
      if {[incr intruders] <= 10} {
        fail "cell [plain_name $inst] lies in the keep-out of [lindex $keep_out 0]"
      }
      break
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [lindex $::env(MACRO_PLACE_HALO) 0] um of a macro or in a blockage"
} elseif {$intruders > 10} {
  fail "$intruders cells in keep-outs in all"
}

# ------------------------------------------------------------------------------
# Pads and pin sides
# ------------------------------------------------------------------------------

proc side_of {box} {
  upvar #0 die die
  lassign $box x0 y0 x1 y1
  set distances [list \
    west  [expr {$x0 - [$die xMin]}] \
    east  [expr {[$die xMax] - $x1}] \
    south [expr {$y0 - [$die yMin]}] \
    north [expr {[$die yMax] - $y1}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc expected_side {port} {
  if {[regexp {^VIN_RGB\[(\d+)\]$} $port -> bit]} {
    return [expr {$bit <= 18 ? "west" : "north"}]
  }
  if {[regexp {^VOUT_RGB\[(\d+)\]$} $port -> bit]} {
    return [expr {$bit <= 18 ? "east" : "north"}]
  }
  if {$port in {PCLK_IN VIN_HSYNC VIN_VSYNC VIN_DE PCLK_OUT VOUT_HSYNC VOUT_VSYNC VOUT_DE}} {
    return north
  }
  if {$port in {SCK SPI_CS_N SPI_MOSI SPI_MISO CORE_CLK RST_N TEST_MODE SCAN_EN FAULT_N}} {
    return south
  }
  return ""
}

foreach side {west north east south} {
  set side_pads($side) {}
  foreach kind {vdd vss iovdd iovss} {
    set supply_count($side,$kind) 0
  }
}
foreach inst $pads {
  set side [side_of [box_of $inst]]
  lassign [box_of $inst] x0 y0
  lappend side_pads($side) [list $inst [expr {$side in {west east} ? $y0 : $x0}]]
  switch -glob [[$inst getMaster] getName] {
    sg13g2_IOPadVdd   { incr supply_count($side,vdd) }
    sg13g2_IOPadVss   { incr supply_count($side,vss) }
    sg13g2_IOPadIOVdd { incr supply_count($side,iovdd) }
    sg13g2_IOPadIOVss { incr supply_count($side,iovss) }
  }
}

foreach {side count} $pads_per_side {
  set found [llength $side_pads($side)]
  if {$found > $max_pads_per_side} {
    fail "$found pads on the $side side, above $max_pads_per_side"
  } elseif {$found != $count} {
    fail "$found pads on the $side side, not $count"
  } else {
    pass "$found pads on the $side side"
  }
  foreach {kind wanted} [dict get $supplies_per_side $side] {
    if {$supply_count($side,$kind) != $wanted} {
      fail "$supply_count($side,$kind) $kind pads on the $side side, not $wanted"
    }
  }
}

# Ports on their sides, and pads in the order of the flow's settings
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set port [$bterm getName]
  set wanted [expected_side $port]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $port has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set side [side_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$wanted eq ""} {
        fail "port $port is not a port of the specification"
      } elseif {$side ne $wanted} {
        fail "port $port is on the $side side, not the $wanted side"
      }
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        fail "port $port has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

foreach side {west north east south} setting {IO_WEST_PINS IO_NORTH_PINS IO_EAST_PINS IO_SOUTH_PINS} {
  set order {}
  foreach entry [lsort -integer -index 1 $side_pads($side)] {
    lappend order [plain_name [lindex $entry 0]]
  }
  if {$order ne $::env($setting)} {
    fail "pad order on the $side side differs from $setting"
  } else {
    pass "pad order on the $side side follows $setting"
  }
}

# Clock pads beside their corners and at the south centre
set north_order [lmap entry [lsort -integer -index 1 $side_pads(north)] {plain_name [lindex $entry 0]}]
set south_order [lmap entry [lsort -integer -index 1 $side_pads(south)] {plain_name [lindex $entry 0]}]
if {[lindex $north_order 0] ne "u_pad_PCLK_IN" || [lindex $north_order end] ne "u_pad_PCLK_OUT"} {
  fail "PCLK_IN and PCLK_OUT are not next to the north-west and north-east corners"
}
set clock_index [lsearch -exact $south_order u_pad_CORE_CLK]
if {$clock_index < 0 || [lindex $south_order [expr {$clock_index - 1}]] ne "u_pad_vdd_south0" \
    || [lindex $south_order [expr {$clock_index + 1}]] ne "u_pad_vss_south0"} {
  fail "CORE_CLK is not between VDD and VSS at the south centre"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

array unset bank_box
set failures_before $failures
foreach inst $macros {
  set name [plain_name $inst]
  set box [box_of $inst]
  set orient [$inst getOrient]
  if {[regexp {^u_core/u_bank([0-3])/u_ram([01])/u_macro$} $name -> bank ram]} {
    set bank_box($bank,$ram) $box
    set wanted [expr {$ram == 0 ? "MX" : "R0"}]
    if {$orient ne $wanted} {
      fail "$name is in $orient, not $wanted"
    }
    if {$bank % 2 == 0 && [lindex $box 0] != [$core xMin]} {
      fail "$name is not flush with the core's west edge"
    }
    if {$bank % 2 == 1 && [lindex $box 2] != [$core xMax]} {
      fail "$name is not flush with the core's east edge"
    }
  } elseif {$name eq [string map {\\ {}} $::env(MESH_MACRO)]} {
    set mesh_box $box
    if {$orient ne "R0"} {
      fail "$name is in $orient, not R0"
    }
    if {[lindex $box 3] != [$core yMax]} {
      fail "$name is not at the core's north edge"
    }
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    if {abs($centre - $core_centre) > 0.48 * $dbu} {
      fail "$name is not centred over the spine"
    }
  } else {
    fail "macro $name is not part of the floorplan"
  }
}
if {[array size bank_box] != 8 || ![info exists mesh_box]} {
  fail "[array size bank_box] accumulator macros and [expr {[info exists mesh_box] ? 1 : 0}] mesh macro found, not 8 and 1"
} else {
  foreach bank {0 1 2 3} {
    # Macro 0 lies below its channel and macro 1 above it.
    if {[lindex $bank_box($bank,0) 3] >= [lindex $bank_box($bank,1) 1]} {
      fail "bank $bank macro 0 is not below its channel"
    }
  }
  foreach {low high} {0 2 1 3} {
    if {[lindex $bank_box($low,1) 3] > [lindex $bank_box($high,0) 1]} {
      fail "bank $low is not in the south channel below bank $high"
    }
  }
  foreach {west east} {0 1 2 3} {
    if {[lindex $bank_box($west,0) 1] != [lindex $bank_box($east,0) 1]} {
      fail "banks $west and $east do not share a channel"
    }
  }
  if {[lindex $mesh_box 1] < [lindex $bank_box(2,1) 3]} {
    fail "the mesh macro is not in the north band"
  }
  if {$failures == $failures_before} {
    pass "macro columns, orientations and mesh position"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc pad_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return "NULL"
  }
  return [[$inst findITerm $pin] getNet]
}

# Loads of a net, looking through the buffers and inverters that repair adds
proc net_loads {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
        set pin [expr {[string match "sg13g2_buf_*" $master] ? "X" : "Y"}]
        set output [[[$iterm getInst] findITerm $pin] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc scan_loads {net} {
  set flops {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    incr scan_flops
  } elseif {[string match "sg13g2_df*" $master]} {
    fail "flop [plain_name $inst] is not a scan flop"
  }
}

set lengths {}
set stitched 0
set test_mode [pad_net u_pad_TEST_MODE p2c]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net u_pad_VIN_RGB_$chain p2c]
  if {$net eq "NULL" || [pad_net u_pad_VOUT_RGB_$chain c2p] eq "NULL" || $test_mode eq "NULL"} {
    fail "chain $chain has no input or output pad net"
    lappend lengths 0
    continue
  }
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks at net [plain_name $net]"
      break
    }
    set last [lindex $loads 0]
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [plain_name $last], whose Q is open"
      break
    }
  }
  set reaches_pad 0
  if {$net ne "NULL"} {
    set pad_input [[[ord::get_db_block] findInst u_pad_VOUT_RGB_$chain] findITerm c2p]
    set test_loads [net_loads $test_mode]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A1" && [string match "sg13g2_mux2*" [[$inst getMaster] getName]] \
          && [lsearch -exact [net_loads [[$inst findITerm X] getNet]] $pad_input] >= 0 \
          && [lsearch -exact $test_loads [$inst findITerm S]] >= 0} {
        set reaches_pad 1
      }
    }
  }
  if {!$reaches_pad} {
    fail "chain $chain does not end at the VOUT_RGB\[$chain\] scan mux"
  }
  if {$last ne "" && [string match "*stage1_q*" [plain_name $last]]} {
    fail "chain $chain ends on the synchronizer stage [plain_name $last]"
  }
  lappend lengths $length
  incr stitched $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$stitched != $scan_flops} {
  fail "chains hold $stitched of $scan_flops scan flops"
}
if {$longest == 0 || ($longest - $shortest) > $chain_spread * $longest} {
  fail "chain lengths $lengths are not within [expr {round($chain_spread * 100)}]%"
} else {
  pass "chain lengths $lengths, $stitched scan flops"
}

# Scan enable reaches every flop through buffers of at most eight loads each.
set scan_en [pad_net u_pad_SCAN_EN p2c]
set reached 0
set wide_nets 0
if {$scan_en eq "NULL"} {
  fail "SCAN_EN pad drives no net"
} else {
  set frontier [list $scan_en]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      # Antenna diodes that routing repair put on the tree are no load.
      if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      } elseif {[string match "sg13g2_buf_*" $master]} {
        lappend frontier [[$inst findITerm X] getNet]
      } else {
        fail "scan enable reaches $master [plain_name $inst]"
      }
    }
    if {$loads > $tree_fanout} {
      incr wide_nets
    }
  }
  if {$reached != $scan_flops} {
    fail "scan enable reaches $reached of $scan_flops scan flops"
  } elseif {$wide_nets > 0} {
    fail "$wide_nets scan enable nets have more than $tree_fanout loads"
  } else {
    pass "scan enable tree reaches all $reached scan flops"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ni $signal_layers || $::env(MIN_ROUTING_LAYER) ni $signal_layers} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leave Metal1 to Metal5"
}
# Signal routes are read from the DEF text, supply wires from the database.
set high_wires 0
set def [open $::env(INPUT_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) +(\S+)} $line] {
      if {$layer ni $signal_layers} {
        incr high_wires
      }
    }
  }
}
close $def
foreach net [$block getNets] {
  if {[plain_name $net] in $supply_nets} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $signal_layers} {
        incr high_wires
      }
    }
  }
}
foreach net $supply_nets {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal wires above Metal5"
} else {
  pass "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [join $supply_layers { and }] for supplies only"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
