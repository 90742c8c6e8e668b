# ==============================================================================
# checks.tcl
# Stage checks that stop the flow
# ==============================================================================

# Macros must lie inside the core, on the manufacturing grid, apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      error "macro [$inst getName] is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# Every supply pin must sit on a supply net, and each core supply must be one
# connected grid.
proc check_supplies {args} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "$open_pins supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals {*}$args
  }
}

# Every timing endpoint must be constrained. A port that is itself the source of
# a forwarded clock (PCLK_OUT) carries the clock and needs no output delay.
proc check_endpoints {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  with_output_to_variable report {
    check_setup -unconstrained_endpoints -verbose
  }
  set open_ends {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    if {[lsearch -exact $clock_ports $name] < 0} {
      lappend open_ends $name
    }
  }
  if {[llength $open_ends] > 0} {
    puts $report
    error "[llength $open_ends] unconstrained endpoints, such as [lindex $open_ends 0]"
  }
}
