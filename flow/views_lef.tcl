# ==============================================================================
# views_lef.tcl
# Abstract of the chip with its pins on the bond pads
# ==============================================================================

source $::env(FLOW_DIR)/views_pads.tcl

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ports [bond_pads_by_port $block]

proc microns {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

# Coordinates count from the lower left corner of the die.
proc rect_line {x0 y0 x1 y1} {
  set dx [$::die xMin]
  set dy [$::die yMin]
  return "        RECT [microns [expr {$x0 - $dx}]] [microns [expr {$y0 - $dy}]]\
    [microns [expr {$x1 - $dx}]] [microns [expr {$y1 - $dy}]] ;"
}

# ------------------------------------------------------------------------------
# Pin layer
# ------------------------------------------------------------------------------

# The bond wire lands on the top metal of the bond pad, so each pin is the pad's
# outline on the highest routing layer.
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set routing_layers [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} \
  $routing_layers]
set pin_layer [lindex $routing_layers end]

# ------------------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------------------

set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" ""
lappend lines "MACRO $::env(DESIGN_NAME)"
lappend lines "  CLASS BLOCK ;"
lappend lines "  ORIGIN 0 0 ;"
lappend lines "  FOREIGN $::env(DESIGN_NAME) 0 0 ;"
lappend lines "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Supply pins are written as INOUT, the direction of the netlist's supply ports.
set pin_boxes {}
foreach name [lsort -dictionary [dict keys $ports]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  set direction [$bterm getIoType]
  if {$use in {POWER GROUND}} {
    set direction INOUT
  }
  lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
  foreach inst [dict get $ports $name] {
    set box [$inst getBBox]
    lappend lines "    PORT" "      LAYER [$pin_layer getName] ;"
    lappend lines [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend lines "    END"
    lappend pin_boxes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend lines "  END $name"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# The routed, filled chip leaves no track free, so every routing layer is
# blocked over the whole die but for the pins on the top layer.
lappend lines "  OBS"
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $routing_layers {
  lappend lines "      LAYER [$layer getName] ;"
  set blocked $die_set
  if {$layer eq $pin_layer} {
    foreach pin_box $pin_boxes {
      set blocked [odb::subtractSet $blocked $pin_box]
    }
  }
  foreach rect [odb::getRectangles $blocked] {
    lappend lines [rect_line [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
lappend lines "  END" "END $::env(DESIGN_NAME)" "" "END LIBRARY"

set file [open $::env(OUTPUT_LEF) w]
puts $file [join $lines "\n"]
close $file

puts "views_lef: [dict size $ports] pins on [llength $pin_boxes] bond pads"
