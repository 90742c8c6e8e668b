# ==============================================================================
# check_views_spef.tcl
# Parasitics of one corner on the hand-off netlist
# ==============================================================================

source [file join [file dirname [info script]] check_views_common.tcl]

# The pad ring's corner and filler cells have layouts but no timing views.
set physical_only {module sg13g2_(Corner|Filler[0-9]+) not found}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
set link_log [capture {link_design $::env(DESIGN_NAME)}]
foreach line [problems $link_log $physical_only] {
  fail "linking the netlist: $line"
}
if {$::env(PAD_LIBERTY) ni $::env(LIB_FILES)} {
  fail "the pad Liberty $::env(PAD_LIBERTY) is not among the Liberty files read"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef_log [capture {read_spef $::env(VIEW_SPEF)}]
set spef_problems [problems $spef_log]
foreach line $spef_problems {
  fail "reading the SPEF: $line"
}
if {[llength $spef_problems] == 0} {
  pass "SPEF read onto the netlist with no warning"
}

# ------------------------------------------------------------------------------
# Nets without wire
# ------------------------------------------------------------------------------

# A port reaches its pad cell through the bond pad, which the netlist leaves
# out, so a net of a port and pad cell pins alone has no wire and no parasitics.
# The pad cells are those of the pad Liberty.
proc is_pad_pin {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  return [expr {[llength $cell] == 1 && [get_property $cell filename] eq $::env(PAD_LIBERTY)}]
}

# The net of a port carries the port's name in the netlist.
set pad_nets {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    continue
  }
  set net_ports {}
  foreach net_port [get_ports -quiet -of_objects $net] {
    lappend net_ports [get_full_name $net_port]
  }
  if {$name ni $net_ports} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set pad_only [expr {[llength $pins] > 0}]
  foreach pin $pins {
    if {![is_pad_pin $pin]} {
      set pad_only 0
    }
  }
  if {$pad_only} {
    lappend pad_nets [get_full_name $net]
  }
}

# Otherwise a driver is left without parasitics only where its net has no load,
# and so no wire. Repair leaves a few such buffers behind.
set annotation_log [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
  fail "the annotation report could not be read"
  verdict check_views_spef
}

set listed 0
set pad_drivers 0
set unloaded 0
set loaded {}
set section none
foreach line [split $annotation_log "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[string match "Found *" $line]} {
    set section other
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  incr listed
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
    continue
  }
  if {[llength $net] > 0 && [get_full_name $net] in $pad_nets} {
    incr pad_drivers
    continue
  }
  set loads 0
  if {[llength $net] > 0} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] \
      + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}

if {$listed != $unannotated} {
  fail "the annotation report lists $listed of $unannotated unannotated drivers"
}
if {$partial > 0} {
  fail "$partial drivers are only partly annotated"
}
foreach name $loaded {
  fail "driver $name has loads but no parasitics"
}
if {$listed == $unannotated && $partial == 0 && [llength $loaded] == 0} {
  pass "every other driver is annotated: $pad_drivers drivers on the [llength $pad_nets] nets from a\
    port to its pad cell and $unloaded drivers without a load have no wire"
}

verdict check_views_spef
