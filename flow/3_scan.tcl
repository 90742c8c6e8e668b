# ==============================================================================
# 3_scan.tcl
# Scan flop swap
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# The stock scan_replace crashes once the grid is built, so each flop is swapped
# for its scan twin here, keeping its name, place and connections.

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_pad [$block findInst u_pad_SCAN_EN]
if {$scan_pad eq "NULL"} {
  error "pad u_pad_SCAN_EN is missing, so the scan enable has no source"
}
set scan_en [[$scan_pad findITerm p2c] getNet]
if {$scan_en eq "NULL"} {
  error "u_pad_SCAN_EN/p2c drives no net"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Until the chains are stitched, each scan input takes the flop's own output, so
# that no input floats and every pin stays timed.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master_name]} {
    continue
  }
  if {![info exists scan_twin($master_name)]} {
    if {[string match "sg13g2_*df*" $master_name] || [string match "sg13g2_dl*" $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  foreach output {Q Q_N} {
    if {[$twin findITerm $output] ne "NULL" && [[$twin findITerm $output] getNet] ne "NULL"} {
      [$twin findITerm SCD] connect [[$twin findITerm $output] getNet]
      break
    }
  }
  $twin setOrient $orient
  $twin setLocation [lindex $location 0] [lindex $location 1]
  $twin setPlacementStatus $status
  incr swapped
}

if {[llength $plain] > 0} {
  error "storage cells without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan flops swapped: $swapped"

# Placement must leave the enable alone, because the stitch step builds its tree.
$scan_en setDoNotTouch 1

global_connect
write_db $::env(OUTPUT_DB)
