# ==============================================================================
# eco_cones.tcl
# Fan-in cones of the ECO's registers in the new netlist
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]

# Synthesis names its own gates _N_. Every other instance is a register, a pad,
# a macro or a kit cell of the RTL, and keeps its name from one netlist to the
# next.
proc is_named {inst} {
  return [expr {![regexp {^_[0-9]+_$} [$inst getName]]}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [plain_name $name]]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# New cells are the registers and kit cells that the patch adds. Changed
# registers exist in 1.0 and get a new next state. Both lists are patterns of
# the ECO settings, and the second session checks that every other named cell
# of this netlist is in the 1.0 database.
set new_patterns $::env(ECO_NEW_CELLS)
set changed_patterns $::env(ECO_CHANGED_REGISTERS)

set named {}
set targets {}
set new_cells {}
set changed {}
foreach inst [$block getInsts] {
  if {![is_named $inst]} {
    continue
  }
  lappend named [$inst getName]
  if {[matches_any [$inst getName] $new_patterns]} {
    lappend targets $inst
    lappend new_cells [$inst getName]
  } elseif {[matches_any [$inst getName] $changed_patterns]} {
    if {![[$inst getMaster] isSequential]} {
      error "changed cell [$inst getName] is not a register"
    }
    lappend targets $inst
    lappend changed [$inst getName]
  }
}
foreach pattern [concat $new_patterns $changed_patterns] {
  set found 0
  foreach inst $targets {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "pattern $pattern matches no cell of the new netlist"
  }
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

# From every input of a target, the walk goes back through synthesized gates.
# It stops at a port, at a target, or at a named cell outside the targets. The
# net there is a leaf, and the second session takes it from 1.0 unless a new
# cell drives it. A flop's clock pin is not walked, since the
# second session hangs new flops on leaves of the clock tree.
set is_target [dict create]
foreach inst $targets {
  dict set is_target [$inst getName] 1
}
set cone_gates [dict create]
set leaves [dict create]
set clocks [dict create]

proc clock_source {net} {
  # Buffers of synthesis are passed, and the first named driver is the source.
  for {set step 0} {$step < 50} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_named $inst]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] passes through [[$inst getMaster] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock net [$net getName] is not traced to a named driver"
}

proc walk_net {net} {
  global cone_gates leaves is_target
  set name [$net getName]
  if {[dict exists $leaves $name] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set leaves $name [list port [$bterm getName]]
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net $name has no driver"
  }
  set inst [$driver getInst]
  if {[dict exists $is_target [$inst getName]]} {
    dict set leaves $name [list target [$inst getName] [[$driver getMTerm] getName]]
    return
  }
  if {[is_named $inst]} {
    dict set leaves $name [list pin [$inst getName] [[$driver getMTerm] getName]]
    return
  }
  if {[dict exists $cone_gates [$inst getName]]} {
    return
  }
  dict set cone_gates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      walk_net [$iterm getNet]
    }
  }
}

foreach inst $targets {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$sequential && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set clocks [$inst getName] [clock_source [$iterm getNet]]
      continue
    }
    walk_net [$iterm getNet]
  }
}

# A new register or kit cell may feed only the cones and the targets. A load
# elsewhere would be logic that the patch changed but the settings do not
# list.
set copied [dict merge $cone_gates $is_target]
foreach name $new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $copied [[$load getInst] getName]]} {
        error "new cell $name feeds [[$load getInst] getName]/[[$load getMTerm] getName], outside the ECO's cones"
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      error "new cell $name drives a port"
    }
  }
}

# ------------------------------------------------------------------------------
# Data for the second session
# ------------------------------------------------------------------------------

proc cell_record {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return [list [$inst getName] [[$inst getMaster] getName] $pins]
}

set output [open $::env(OUTPUT_CONES) w]
puts $output "# Generated by flow/eco_cones.tcl from the ECO's synthesized netlist, do not edit"
puts $output [list set cone_named $named]
puts $output [list set cone_new $new_cells]
puts $output [list set cone_changed $changed]
puts $output [list set cone_targets [lmap inst $targets {cell_record $inst}]]
puts $output [list set cone_gates [lmap inst [dict values $cone_gates] {cell_record $inst}]]
puts $output [list set cone_leaves $leaves]
puts $output [list set cone_clocks $clocks]
close $output

set leaf_count [llength [lmap leaf [dict values $leaves] {expr {[lindex $leaf 0] eq "target" ? [continue] : 1}}]]
puts "eco_cones: [llength $new_cells] new cells, [llength $changed] changed registers,\
  [dict size $cone_gates] gates in their cones, $leaf_count leaf nets from 1.0"
