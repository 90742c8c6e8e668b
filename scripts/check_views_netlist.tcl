# ==============================================================================
# check_views_netlist.tcl
# Hand-off netlist against the chip abstract
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

set die_side        [format %.1f [lindex $::env(DIE_AREA) 2]]
set pad_side        70.0
set pin_layer       TopMetal2
set signal_pins     65
set supply_pads     {VDD 4 VSS 4 IOVDD 4 IOVSS 4}

source [file join [file dirname [info script]] check_views_common.tcl]

# A LEF master without Liberty is expected, since no timing view is read.
set no_liberty {ORD-2011}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set lef_log [capture {read_lef $::env(VIEW_LEF)}]
foreach line [problems $lef_log] {
  fail "reading the LEF: $line"
}

set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  puts "FAIL: the LEF has no macro $::env(DESIGN_NAME)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {$width != $die_side || $height != $die_side} {
  fail "the LEF's size is $width by $height um, expected $die_side um square"
} else {
  pass "size $width by $height um"
}

set lef_pins [dict create]
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  dict set lef_pins $name direction [$mterm getIoType]
  dict set lef_pins $name supply [expr {$type in {POWER GROUND}}]
  if {$type in {POWER GROUND}} {
    if {![dict exists $supply_pads $name]} {
      fail "supply pin $name of the LEF is not a chip supply"
    } elseif {[llength [$mterm getMPins]] != [dict get $supply_pads $name]} {
      fail "supply pin $name of the LEF has [llength [$mterm getMPins]] ports,\
        expected [dict get $supply_pads $name]"
    }
  } else {
    incr signals
    if {[llength [$mterm getMPins]] != 1} {
      fail "signal pin $name of the LEF has [llength [$mterm getMPins]] ports, expected 1"
    }
  }

  # Every port is one bond pad on the pin layer.
  foreach mpin [$mterm getMPins] {
    set shapes [$mpin getGeometry]
    set box [lindex $shapes 0]
    if {[llength $shapes] != 1 || [[$box getTechLayer] getName] ne $pin_layer \
        || [$box getDX] != round($pad_side * $dbu) || [$box getDY] != round($pad_side * $dbu)} {
      fail "a port of pin $name is not one $pad_side um square on $pin_layer"
    }
  }
}

set expected_pins [expr {$signal_pins + [dict size $supply_pads]}]
if {[dict size $lef_pins] != $expected_pins} {
  fail "the LEF has [dict size $lef_pins] pins, expected $expected_pins"
} elseif {$signals != $signal_pins} {
  fail "the LEF has $signals signal pins, expected $signal_pins"
} else {
  pass "$signals signal pins and [join [dict keys $supply_pads] {, }] with their pads,\
    each port a $pad_side um square on $pin_layer"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_verilog $::env(VIEW_NETLIST)
set link_log [capture {link_design $::env(DESIGN_NAME)}]
set link_problems [problems $link_log $no_liberty]
foreach line $link_problems {
  fail "linking the netlist: $line"
}
set block [ord::get_db_block]
if {[llength $link_problems] == 0} {
  pass "netlist linked, [llength [$block getInsts]] instances, every cell resolved"
}

# The netlist without supply pins must carry the signal pins only.
set supply_ports $::env(SUPPLY_PORTS)
set netlist_ports [dict create]
foreach bterm [$block getBTerms] {
  dict set netlist_ports [$bterm getName] [$bterm getIoType]
}
set mismatches 0
dict for {name pin} $lef_pins {
  if {[dict get $pin supply] && !$supply_ports} {
    if {[dict exists $netlist_ports $name]} {
      fail "supply $name is a port of a netlist without supply pins"
      incr mismatches
    }
    continue
  }
  if {![dict exists $netlist_ports $name]} {
    fail "pin $name of the LEF is not a port of the netlist"
    incr mismatches
  } elseif {[dict get $netlist_ports $name] ne [dict get $pin direction]} {
    fail "pin $name is [dict get $pin direction] in the LEF and\
      [dict get $netlist_ports $name] in the netlist"
    incr mismatches
  }
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $lef_pins $name]} {
    fail "port $name of the netlist is not a pin of the LEF"
    incr mismatches
  }
}
if {$mismatches == 0} {
  pass "the netlist's [dict size $netlist_ports] ports equal the LEF pins by name and direction"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict check_views_netlist
