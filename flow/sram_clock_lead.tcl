# ==============================================================================
# sram_clock_lead.tcl
# Early clock for SRAMs whose read paths lack slack
# ==============================================================================

# Sourced by 5_cts.tcl once the tree is built and its clocks propagated. A
# macro whose worst read path into its DOUT registers is under
# SRAM_READ_SLACK_TARGET at the first scene gets a clock buffer of its own,
# fed from one tree level after another towards the root, until the lead over
# the DOUT registers covers the missing slack. Where a level leads by more than
# SRAM_CLOCK_LEAD_MAX, which the macro's inputs pay in setup, buffers in front
# of the macro's own take it back.

set lead_scene  [lindex $::timing_scenes 0]
set lead_target $::env(SRAM_READ_SLACK_TARGET)
set lead_limit  $::env(SRAM_CLOCK_LEAD_MAX)
set lead_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach master [list $::env(SRAM_CLOCK_BUFFER) {*}$::env(SRAM_CLOCK_TRIM_BUFFERS)] {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "no cell $master for the SRAM clocks"
  }
}

# Lead of the macro's clock over its DOUT registers, in ns, as the mean late
# arrival at the registers' clock pins less that at A_CLK, and the worst read
# slack, after the parasitics of the placed wires are estimated again
proc read_paths {inst scene} {
  estimate_parasitics -placement
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
  set ends [find_timing_paths -from $clock_pin -path_delay max -corner $scene \
    -group_path_count 64 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "[$inst getName] has no read paths"
  }
  set total 0.0
  foreach end $ends {
    set register [get_cells -of_objects [$end pin]]
    set register_clock [get_pins -of_objects $register -filter "name == CLK"]
    set total [expr {$total + [get_property $register_clock arrival_max_rise]}]
  }
  set lead [expr {$total / [llength $ends] - [get_property $clock_pin arrival_max_rise]}]
  return [list $lead [expr {1e9 * [[lindex $ends 0] slack]}]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets of the tree above a leaf, nearest first, up to the root of the trees.
# The trunk below the root is kept as built.
proc tree_ancestors {net root_net} {
  set ancestors {}
  while {$net ne $root_net} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend ancestors $net
  }
  return $ancestors
}

# Trim buffers go in series in front of the macro's own buffer.
proc add_trim {buffer_input name index master x y} {
  set block [ord::get_db_block]
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_clock_trim_buffer_$index"]
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
  set trim_net [odb::dbNet_create $block "${name}_clock_trim_$index"]
  $trim_net setSigType CLOCK
  set feed [$buffer_input getNet]
  $buffer_input disconnect
  [$trim findITerm A] connect $feed
  [$trim findITerm X] connect $trim_net
  $buffer_input connect $trim_net
}

proc remove_trims {buffer_input count} {
  for {} {$count > 0} {incr count -1} {
    set trim [clock_driver [$buffer_input getNet]]
    set feed [[$trim findITerm A] getNet]
    set trim_net [$buffer_input getNet]
    $buffer_input disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
    $buffer_input connect $feed
  }
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  lassign [read_paths $inst $lead_scene] lead worst
  if {$worst >= $lead_target} {
    puts [format "sram clock lead: %s kept on its leaf, lead %.3f ns, read slack %.3f ns" $name $lead $worst]
    continue
  }

  # The macro's clock pins leave their leaf net for a net and buffer of their own.
  set clock_iterm [$inst findITerm A_CLK]
  set leaf_net [$clock_iterm getNet]
  set pins {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  set ancestors [tree_ancestors $leaf_net $root_net]
  if {[llength $ancestors] == 0} {
    error "$name: no tree net above [$leaf_net getName]"
  }

  set buffer [odb::dbInst_create $block $lead_master "${name}_clock_lead_buffer"]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $block "${name}_clock_lead"]
  $lead_net setSigType CLOCK
  [$buffer findITerm X] connect $lead_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $lead_net
  }

  # Each level up is tried in turn, until one gives the lead that the missing
  # slack asks for. A level with no room under the fanout limit is passed over.
  # The first level that leads by more than the limit is tried once more with
  # trim buffers, and the level with the best read slack within the limit is
  # kept.
  set wanted [expr {min($lead_limit, $lead + $lead_target - $worst)}]
  set best [list "" 0 $lead $worst]
  set buffer_input [$buffer findITerm A]
  foreach net $ancestors {
    if {[input_loads $net] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    $buffer_input connect $net
    lassign [read_paths $inst $lead_scene] try_lead try_worst

    # Each trim is the cell of SRAM_CLOCK_TRIM_BUFFERS that keeps the most
    # lead within the limit, else the last one, which delays most.
    set trims {}
    while {$try_lead > $lead_limit && [llength $trims] < 4} {
      set index [expr {[llength $trims] + 1}]
      set fit [lindex $::env(SRAM_CLOCK_TRIM_BUFFERS) end]
      set fit_lead -1
      foreach master $::env(SRAM_CLOCK_TRIM_BUFFERS) {
        add_trim $buffer_input $name $index $master $pin_x $pin_y
        lassign [read_paths $inst $lead_scene] trim_lead trim_worst
        remove_trims $buffer_input 1
        if {$trim_lead <= $lead_limit && $trim_lead > $fit_lead} {
          set fit $master
          set fit_lead $trim_lead
        }
      }
      add_trim $buffer_input $name $index $fit $pin_x $pin_y
      lappend trims $fit
      lassign [read_paths $inst $lead_scene] try_lead try_worst
    }
    remove_trims $buffer_input [llength $trims]
    $buffer_input disconnect
    if {$try_lead <= $lead_limit && $try_worst > [lindex $best 3]} {
      set best [list $net $trims $try_lead $try_worst]
    }
    if {[llength $trims] > 0 || $try_lead >= $wanted} {
      break
    }
  }

  lassign $best chosen trims chosen_lead chosen_worst
  if {$chosen eq ""} {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lead_net
    puts [format "sram clock lead: %s kept on its leaf, no level gains within %.3f ns, read slack %.3f ns" \
      $name $lead_limit $worst]
    continue
  }
  $buffer_input connect $chosen
  set index 0
  foreach master $trims {
    add_trim $buffer_input $name [incr index] $master $pin_x $pin_y
  }
  lassign [read_paths $inst $lead_scene] chosen_lead chosen_worst

  # A leaf buffer left with no load goes.
  if {[input_loads $leaf_net] == 0} {
    set driver [clock_driver $leaf_net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
  puts [format "sram clock lead: %s on %s, trims {%s}, lead %.3f ns (was %.3f), read slack %.3f ns (was %.3f)" \
    $name [$chosen getName] $trims $chosen_lead $lead $chosen_worst $worst]
}

estimate_parasitics -placement
