# ==============================================================================
# views_pads.tcl
# Bond pads of the chip by port
# ==============================================================================

# Returns a dict from each port to its bond pads. A bond pad belongs to the port
# of the net on its pin. A signal net must also reach exactly one pad cell and
# carry exactly one bond pad, and a supply net must reach its pad cells.
proc bond_pads_by_port {block} {
  set ports [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(IO_BONDPAD_NAME)} {
      continue
    }
    set iterms [$inst getITerms]
    if {[llength $iterms] != 1} {
      error "bond pad [$inst getName] has [llength $iterms] pins, expected 1"
    }
    set net [[lindex $iterms 0] getNet]
    if {$net eq "NULL"} {
      error "bond pad [$inst getName] is on no net"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "bond pad [$inst getName] is on net [$net getName] with [llength $bterms] ports"
    }
    dict lappend ports [[lindex $bterms 0] getName] $inst
  }

  dict for {name insts} $ports {
    set net [[$block findBTerm $name] getNet]
    set pad_cells 0
    foreach iterm [$net getITerms] {
      if {[string match "PAD_*" [[[$iterm getInst] getMaster] getType]]} {
        incr pad_cells
      }
    }
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$pad_cells == 0 || (!$supply && ($pad_cells != 1 || [llength $insts] != 1))} {
      error "port $name has [llength $insts] bond pads and reaches $pad_cells pad cells"
    }
  }
  return $ports
}
