# ==============================================================================
# eco_frame_count.tcl
# Frame counter ECO on the routed chip of release 1.0
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(INPUT_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every cell of 1.0 keeps its place. The start places are kept to check that
# at the end, and the wires are timed before the change.
set start_place [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_place]

extract_wires
report_stage eco_before

global_route -start_incremental

# ------------------------------------------------------------------------------
# Checks of the cone data
# ------------------------------------------------------------------------------

# Each named cell of the new netlist exists in 1.0 unless it is a new cell of
# the settings, so that no changed logic outside the cones goes unnoticed.
set is_new [dict create]
foreach name $cone_new {
  dict set is_new $name 1
  if {[$block findInst $name] ne "NULL"} {
    error "new cell [plain_name $name] already exists in the 1.0 database"
  }
}
set missing {}
foreach name $cone_named {
  if {![dict exists $is_new $name] && [$block findInst $name] eq "NULL"} {
    lappend missing [plain_name $name]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] named cells of the new netlist are neither in 1.0 nor new cells: [lrange $missing 0 9]"
}
foreach name $cone_changed {
  if {[$block findInst $name] eq "NULL"} {
    error "changed register [plain_name $name] is not in the 1.0 database"
  }
}

# ------------------------------------------------------------------------------
# Buffer trees of 1.0
# ------------------------------------------------------------------------------

# Repair and the trees buffered many nets of 1.0. A new load of such a signal
# is taken from the net of its tree that is nearest and below the fanout
# limit, and a pin that is already on the tree keeps its net.
proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc tree_root {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "buffer tree above [$net getName] does not end"
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "net [$net getName] has no driver and no port"
}

# A clock leaf must have room for the new load. A data net may go past the
# limit, since repair buffers it once the old cones are removed.
proc nearest_net {nets place strict} {
  set best ""
  set best_distance -1
  foreach room {1 0} {
    foreach net $nets {
      if {$room && [load_count $net] >= $::fanout_limit} {
        continue
      }
      set gap [distance [net_place $net] $place]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best ne "" || $strict} {
      break
    }
  }
  if {$best eq ""} {
    error "no net of the tree of [[lindex $nets 0] getName] has room for another load"
  }
  return $best
}

# The net of 1.0 that a leaf of the cones names: the output of a named cell of
# 1.0, of a changed register, or a port
proc leaf_root {leaf} {
  global block
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name is not in the 1.0 database"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "leaf [plain_name $name] is not in the 1.0 database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "leaf [plain_name $name]/$pin drives no net in the 1.0 database"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Places of the new cells
# ------------------------------------------------------------------------------

# A new cell goes to the mean place of the cells that it joins. Cells of 1.0
# stay where they are, and the new ones are moved to the mean of their
# neighbours a few times. Nets with more loads than the fanout limit, such as
# resets and enables, say little about the place and are left out.
set records [concat $cone_targets $cone_gates]
set record_of [dict create]
foreach record $records {
  dict set record_of [lindex $record 0] $record
}
set is_changed [dict create]
foreach name $cone_changed {
  dict set is_changed $name 1
}

set net_members [dict create]
foreach record $records {
  lassign $record name master pins
  foreach {pin net} $pins {
    dict lappend net_members $net $name
  }
}

set fixed_places [dict create]
dict for {net leaf} $cone_leaves {
  if {[lindex $leaf 0] eq "target" && ![dict exists $is_changed [lindex $leaf 1]]} {
    continue
  }
  set root [leaf_root $leaf]
  set driver [$root getFirstOutput]
  if {[load_count $root] <= $fanout_limit && $driver ne "NULL"
      && ![[[$driver getInst] getMaster] isPad]} {
    dict set fixed_places $net [net_place $root]
  }
}
foreach name $cone_changed {
  set place [center [$block findInst $name]]
  foreach {pin net} [lindex [dict get $record_of $name] 2] {
    if {$pin ne "CLK"} {
      dict set fixed_places $net $place
    }
  }
}

set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
foreach record $records {
  if {![dict exists $is_changed [lindex $record 0]]} {
    dict set places [lindex $record 0] $core_center
  }
}
proc spread_places {rounds} {
  global places record_of fixed_places net_members
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name [dict keys $places] {
      if {[dict exists $fixed_places "cell $name"]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach {pin net} [lindex [dict get $record_of $name] 2] {
        if {[dict exists $fixed_places $net]} {
          lassign [dict get $fixed_places $net] x y
          set sum_x [expr {$sum_x + 2 * $x}]
          set sum_y [expr {$sum_y + 2 * $y}]
          incr count 2
        }
        foreach member [dict get $net_members $net] {
          if {$member ne $name && [dict exists $places $member]} {
            lassign [dict get $places $member] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if {$count > 0} {
        dict set places $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
}
spread_places 30

# A new flip-flop hangs on the nearest leaf of its own clock's tree that has
# room below the fanout limit. The tree is followed from the clock's named
# driver through buffers only, so that no leaf behind a clock gate is taken.
proc clock_leaves {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Each new flip-flop takes the leaf with room nearest to its place, and then
# moves beside that leaf's flip-flops, so that the leaf's wire stays short. The
# other new cells are spread again around the flip-flops in their new places.
set flop_leaf [dict create]
set leaf_added [dict create]
foreach record $cone_targets {
  lassign $record name master pins
  if {[dict exists $is_changed $name] || ![dict exists $cone_clocks $name]} {
    continue
  }
  set candidates {}
  foreach leaf [clock_leaves [leaf_root [dict get $cone_clocks $name]]] {
    set added [expr {[dict exists $leaf_added [$leaf getName]] ? [dict get $leaf_added [$leaf getName]] : 0}]
    if {[load_count $leaf] + $added < $fanout_limit} {
      lappend candidates [list $leaf [distance [net_place $leaf] [dict get $places $name]]]
    }
  }
  if {[llength $candidates] == 0} {
    error "no leaf of the clock of [plain_name $name] has room for another flip-flop"
  }
  set leaf [lindex [lsort -integer -index 1 $candidates] 0 0]
  dict incr leaf_added [$leaf getName]
  dict set flop_leaf $name $leaf
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  dict set places $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  dict set fixed_places "cell $name" 1
}
spread_places 30

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# New flip-flops are scan flip-flops, as the scan step of 1.0 makes them.
array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Gate names of the new netlist are those of its synthesis, so they are given
# the ECO's prefix. Registers and kit cells keep their names.
set eco_prefix eco_frame_count_
set new_insts [dict create]
foreach record $records {
  lassign $record name master pins
  if {[dict exists $is_changed $name]} {
    continue
  }
  if {[info exists scan_twin($master)]} {
    set master $scan_twin($master)
  } elseif {[string match "sg13g2_*df*" $master] || [string match "sg13g2_dl*" $master]} {
    error "new storage cell [plain_name $name] ($master) has no scan twin"
  }
  set inst_name [expr {[dict exists $is_new $name] ? $name : "$eco_prefix[string trim $name _]"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "cannot create [plain_name $inst_name] ($master)"
  }
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set new_insts $name $inst
}

# Nets inside the cones are new. A leaf net is the net of 1.0 behind the same
# named pin, and the output of a changed register is its own net of 1.0.
set touched_nets [dict create]
set lost_loads [dict create]
set net_map [dict create]
set net_count 0
proc cone_net {net_name} {
  global block net_map net_count eco_prefix
  if {![dict exists $net_map $net_name]} {
    incr net_count
    dict set net_map $net_name [odb::dbNet_create $block "${eco_prefix}net_$net_count"]
  }
  return [dict get $net_map $net_name]
}

proc connect_pin {inst pin net} {
  global touched_nets lost_loads
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain_name [$inst getName]] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] 1
    dict set lost_loads [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# The net that a pin of a copied cell takes. A leaf of 1.0 is reached on its
# buffer tree, and a pin already on that tree keeps its net.
proc pin_net {inst pin net_name} {
  global cone_leaves is_changed
  if {![dict exists $cone_leaves $net_name]} {
    return [cone_net $net_name]
  }
  set leaf [dict get $cone_leaves $net_name]
  if {[lindex $leaf 0] eq "target" && ![dict exists $is_changed [lindex $leaf 1]]} {
    return [cone_net $net_name]
  }
  set tree [tree_nets [leaf_root $leaf]]
  set current [[$inst findITerm $pin] getNet]
  if {$current ne "NULL" && $current in $tree} {
    return $current
  }
  return [nearest_net $tree [center $inst] 0]
}

set clock_pins {}
foreach record $records {
  lassign $record name master pins
  set changed [dict exists $is_changed $name]
  set inst [expr {$changed ? [$block findInst $name] : [dict get $new_insts $name]}]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$pin eq "CLK" && [dict exists $cone_clocks $name]} {
      if {!$changed} {
        lappend clock_pins [list $inst [dict get $cone_clocks $name]]
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$changed} {
        continue
      }
      if {[dict exists $cone_leaves $net_name] && [lindex [dict get $cone_leaves $net_name] 0] ne "target"} {
        error "[plain_name $name]/$pin drives leaf net $net_name"
      }
      connect_pin $inst $pin [cone_net $net_name]
    } else {
      set net [pin_net $inst $pin $net_name]
      if {[$iterm getNet] ne $net} {
        connect_pin $inst $pin $net
      }
    }
  }
}
puts "eco: [dict size $new_insts] cells and $net_count nets created"

# ------------------------------------------------------------------------------
# Gates that drive nothing
# ------------------------------------------------------------------------------

# Once the changed registers take their new cones, the old cones drive nothing.
# Logic cells whose outputs have no load are removed until none is left, and
# so are antenna diodes left on a removed net. Registers, macros, pads, clock
# tree cells and the new cells stay.
proc is_dead {inst} {
  global start_place new_insts
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isSequential] || [is_filler $inst]
      || ![dict exists $start_place [$inst getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL" && ([load_count [$iterm getNet]] > 0 || [[$iterm getNet] getSigType] eq "CLOCK")} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc remove_cell {inst} {
  global touched_nets removed lost_loads
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
      dict set lost_loads [$net getName] 1
      lappend nets $net
    }
  }
  lappend removed [plain_name [$inst getName]]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# Only the drivers of nets that lost a load to the change are looked at, so
# that a cell of 1.0 that drove nothing before the change stays.
set removed {}
while {[dict size $lost_loads] > 0} {
  set nets [dict keys $lost_loads]
  set lost_loads [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    if {[is_dead $inst]} {
      remove_cell $inst
    }
  }
}

# A diode whose net lost every other pin goes too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      remove_cell $inst
    }
  }
}
puts "eco: [llength $removed] cells removed"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The fill of 1.0 is taken out so that the new cells find free sites. Every
# cell of 1.0 is locked while the new cells are legalized, and keeps its
# status afterwards. Fill cells that no new cell overlaps are put back as they
# were, and the gaps are filled anew.
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

proc legalize_new {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
}

legalize_new

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Each new flip-flop joins the leaf chosen with its place.
foreach item $clock_pins {
  lassign $item inst source
  set leaf [dict get $flop_leaf [$inst getName]]
  connect_pin $inst CLK $leaf
  set gap [expr {[distance [net_place $leaf] [center $inst]] / double($dbu)}]
  puts [format "eco: %s on clock leaf %s, %.1f um from its buffer" [plain_name [$inst getName]] [plain_name [$leaf getName]] $gap]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The chains of 1.0 are read from their report. A new flip-flop is stitched in
# behind the nearest chain flop on its own clock leaf, else the nearest one,
# but never behind the last flop of a chain, so that no chain ends on a
# synchronizer's first stage. It takes the scan enable net of that flop, or
# the nearest one with room.
set by_plain [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    dict set by_plain [plain_name [$inst getName]] $inst
  }
}
set chains {}
set chain_heads {}
set report [open $::env(INPUT_CHAINS) r]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length head]} {
    lappend chains {}
    lappend chain_heads $head
  } elseif {[string trim $line] ne ""} {
    set index [expr {[llength $chains] - 1}]
    lset chains $index [concat [lindex $chains $index] [list [string trim $line]]]
  }
}
close $report
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "the chain report of 1.0 holds [llength $chains] chains, not $::env(SCAN_CHAINS)"
}

set new_flops {}
dict for {name inst} $new_insts {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
foreach flop $new_flops {
  set place [center $flop]
  set clock_net [[$flop findITerm CLK] getNet]
  set best ""
  foreach pass {leaf any} {
    set best_distance -1
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      set members [lindex $chains $chain]
      for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set candidate [dict get $by_plain [lindex $members $index]]
        if {$pass eq "leaf" && [[$candidate findITerm CLK] getNet] ne $clock_net} {
          continue
        }
        set gap [distance [center $candidate] $place]
        if {$best_distance < 0 || $gap < $best_distance} {
          set best [list $chain $index $candidate]
          set best_distance $gap
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  lassign $best chain index previous
  set next [dict get $by_plain [lindex [lindex $chains $chain] [expr {$index + 1}]]]
  # Hold cells of 1.0 may stand on the hop, so the new flop takes the net at
  # the next flop's scan input and keeps them in front of itself.
  set link [[$next findITerm SCD] getNet]
  set net $link
  for {set step 0} {$step < 20 && $net ne [[$previous findITerm Q] getNet]} {incr step} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]
        && ![string match "sg13g2_dlygate*" [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne [[$previous findITerm Q] getNet]} {
    error "chain $chain: [plain_name [$next getName]] does not follow [plain_name [$previous getName]]"
  }
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${eco_prefix}scan_[llength $new_flops]_[incr net_count]"]
    [$flop findITerm Q] connect $output
  }
  connect_pin $flop SCD $link
  connect_pin $next SCD $output
  connect_pin $flop SCE [nearest_net [tree_nets [tree_root [[$previous findITerm SCE] getNet]]] $place 0]
  set members [lindex $chains $chain]
  lset chains $chain [linsert $members [expr {$index + 1}] [plain_name [$flop getName]]]
  dict set by_plain [plain_name [$flop getName]] $flop
  puts "eco: [plain_name [$flop getName]] in chain $chain after [plain_name [$previous getName]]"
}

set lengths [lmap members $chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "chain lengths $lengths differ by more than 5%"
}
puts "eco: chain lengths $lengths"

# ------------------------------------------------------------------------------

# Repair before routing
# ------------------------------------------------------------------------------

# Repair sees only the new cells and the nets that the change touched, so
# that no cell or net of 1.0 elsewhere is resized or buffered, and every cell
# of 1.0 is locked, since repair legalizes its own cells.
proc hold_old_cells {hold} {
  global block start_status touched_nets eco_prefix
  foreach inst [$block getInsts] {
    set old [dict exists $start_status [$inst getName]]
    $inst setDoNotTouch [expr {$hold && $old}]
    if {$old} {
      $inst setPlacementStatus [expr {$hold ? "LOCKED" : [dict get $start_status [$inst getName]]}]
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {$hold && ![dict exists $touched_nets [$net getName]]
      && ![string match "${eco_prefix}*" [$net getName]] && [$net getSigType] ni {POWER GROUND}}]
  }
}

estimate_parasitics -placement
hold_old_cells 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH) {*}[stage_args REPAIR_DESIGN_ARGS]
hold_old_cells 0
legalize_new

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Each net whose pins changed loses its wires, and the router wires it again
# beside the wires of 1.0.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets of 1.0 taken out for routing"
global_route -end_incremental

proc route_changes {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}[stage_args DETAILED_ROUTE_ARGS]
}
route_changes

# ------------------------------------------------------------------------------
# Antennas and timing on the routed wires
# ------------------------------------------------------------------------------

# Diodes go where the rerouted nets break the antenna rule, and setup and hold
# are repaired on the extracted wires, again only on the cells and nets of the
# change. Each repair is legalized with the cells of 1.0 locked and routed
# incrementally.
proc repair_round {name body} {
  global block touched_nets
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  hold_old_cells 1
  uplevel #0 $body
  hold_old_cells 0
  legalize_new
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched_nets [$net getName] 1
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
  }
  global_route -end_incremental
  route_changes
  puts "eco: $name round added [expr {[llength [$block getInsts]] - [dict size $before]}] cells"
}

if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt] > 0} {
  repair_round antenna {repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)}
}

extract_wires
report_stage eco_routed
repair_round timing {
  repair_timing -setup -setup_margin $::env(FRAME_COUNT_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(FRAME_COUNT_HOLD_MARGIN)
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations after repair"

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set refilled 0
set dropped_fillers {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set hit 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x && $by0 < $y1 && $by1 > $y} {
      set hit 1
      break
    }
  }
  if {$hit} {
    lappend dropped_fillers [plain_name $name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [dict get $start_status $name]
  incr refilled
}
filler_placement -prefix ${eco_prefix}fill_ $::env(FILL_CELLS)
global_connect
puts "eco: $refilled fill cells kept, [llength $dropped_fillers] taken out under new cells"

# ------------------------------------------------------------------------------
# Cells of 1.0 in place
# ------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]} {
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_place $name]} {
      lappend moved "[plain_name $name] from [dict get $start_place $name] to [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] cells of 1.0 moved or changed: [lrange $moved 0 9]"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

check_placement -verbose
check_supplies

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [list $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)
write_sdc $::env(OUTPUT_SDC)

set chain_report [open $::env(OUTPUT_CHAINS) w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  puts $chain_report "chain $chain length [llength [lindex $chains $chain]] [lindex $chain_heads $chain]"
  foreach member [lindex $chains $chain] {
    puts $chain_report "  $member"
  }
}
close $chain_report

set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
set added [lmap inst [$block getInsts] {expr {[dict exists $start_place [$inst getName]] || [is_filler $inst]
  ? [continue] : "[plain_name [$inst getName]] [[$inst getMaster] getName]"}}]
puts $changes "added [llength $added]"
foreach line $added {
  puts $changes "  + $line"
}
puts $changes "removed [llength $removed]"
foreach name $removed {
  puts $changes "  - $name"
}
puts $changes "fill cells taken out [llength $dropped_fillers]"
puts $changes "nets rerouted $rerouted"
close $changes

extract_wires
report_stage eco_after
