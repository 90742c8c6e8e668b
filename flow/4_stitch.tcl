# ==============================================================================
# 4_stitch.tcl
# Scan chains by location and scan enable tree
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc odb_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "$pad/$pin has no net"
  }
  return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set name [odb_name "[string map {\\ {}} [$inst getName]]_scan_q"]
    $q connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$q getNet]
}

# Functional clock of a flop, found by walking its clock net back through buffers,
# clock gates and the functional input of the test clock muxes to a clock pad
proc clock_pad {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* { return [$cell getName] }
      sg13g2_buf_* - sg13g2_inv_* { set input A }
      sg13g2_mux2_* { set input A0 }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      default { return "" }
    }
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

# Spare flops are marked don't touch, which bars new scan connections, so the
# mark is lifted while the chains and the enable tree are built.
set marked_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend marked_flops $inst
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops are cut into equal bands by height, one chain a band, lowest first. Each
# band is walked in three strips, east, west and east again, so that a chain
# starts near its input pad on the west side and ends near its output pad on the
# east side. Within a band the PCLK_IN flops come first, then CORE_CLK, then SCK,
# so that a chain changes clock at most twice and never between the two outer
# clocks, which share no timing.
set domain_rank {u_pad_PCLK_IN 0 u_pad_CORE_CLK 1 u_pad_SCK 2}
set flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    set pad [clock_pad $inst]
    if {![dict exists $domain_rank $pad]} {
      error "flop [$inst getName] has no clock from a clock pad"
    }
    lappend flops [list $inst $x $y [dict get $domain_rank $pad]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}
set flops [lsort -integer -index 2 $flops]

set strips 3
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set strip_first [expr {$strip * [llength $band] / $strips}]
    set strip_last [expr {($strip + 1) * [llength $band] / $strips - 1}]
    set members [lsort -integer -index 1 [lrange $band $strip_first $strip_last]]
    if {$strip % 2 == 1} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [list [lindex $member 0] [lindex $member 3] [llength $order]]
    }
  }
  set order [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $order]] {lindex $member 0}]

  # A chain never ends on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![string match "*stage1_q*" [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $end} {
    set swap [lindex $order $index]
    lset order $index [lindex $order $end]
    lset order $end $swap
  }
  lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set test_mode [pad_net u_pad_TEST_MODE p2c]
set mux_master [$db findMaster sg13g2_mux2_1]
set report [open $::env(SCAN_CHAIN_REPORT) w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [pad_net u_pad_VIN_RGB_$chain p2c]
  foreach inst $order {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst]
  }

  # The last flop drives the scan_out input of the VOUT_RGB mux. Where the netlist
  # keeps that mux, its tied input is taken over. Synthesis drops it while
  # scan_out is tied low, and then it is put back in front of the pad.
  set out_pad [$block findInst u_pad_VOUT_RGB_$chain]
  set pad_input [$out_pad findITerm c2p]
  set functional [$pad_input getNet]
  set kept_mux [$functional getFirstOutput]
  set tie ""
  if {$kept_mux ne "NULL" && [string match "sg13g2_mux2_*" [[[$kept_mux getInst] getMaster] getName]]} {
    set tie [[[[$kept_mux getInst] findITerm A1] getNet] getFirstOutput]
  }
  if {$tie ne "" && $tie ne "NULL" && [string match "sg13g2_tie*" [[[$tie getInst] getMaster] getName]]} {
    set scan_input [[$kept_mux getInst] findITerm A1]
    set tie_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    set mux_out [odb::dbNet_create $block [odb_name "u_core/scan_out_mux_$chain"]]
    set mux [odb::dbInst_create $block $mux_master [odb_name "u_core/u_scan_out_mux_$chain"]]
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $mux_out
    $pad_input disconnect
    $pad_input connect $mux_out
    lassign [center $out_pad] pad_x pad_y
    set core [$block getCoreArea]
    $mux setLocation [expr {[$core xMax] - round(20 * [$block getDbUnitsPerMicron])}] $pad_y
    $mux setPlacementStatus PLACED
  }

  puts $report "chain $chain length [llength $order] in u_pad_VIN_RGB_$chain out u_pad_VOUT_RGB_$chain"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts "chain $chain: [llength $order] flops"
}
close $report

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Scan enable reaches every flop. The loads are cut by location into groups of at
# most eight, each behind a buffer at the group's centre, and the buffers are
# grouped the same way, level by level, up to the pad.
set buffer_master [$db findMaster sg13g2_buf_4]
set tree_fanout 8
set buffer_count 0

proc split_loads {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $half / $parts}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $half}]]]
}

proc buffer_level {loads level} {
  upvar #0 block block buffer_master buffer_master tree_fanout tree_fanout buffer_count buffer_count
  set parts [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}]
  set inputs {}
  foreach group [split_loads $loads $parts] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master [odb_name "u_core/scan_en_buf_${level}_$buffer_count"]]
    set net [odb::dbNet_create $block [odb_name "u_core/scan_en_${level}_$buffer_count"]]
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# Placement may have buffered the enable already. Those buffers and inverter
# pairs are taken out, and every scan enable pin is hung on the pad net again
# before the tree is built.
set scan_en [pad_net u_pad_SCAN_EN p2c]
$scan_en setDoNotTouch 0
set loads {}
set old_buffers {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $scan_en} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan enable of [$inst getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      incr inversions
    } elseif {![string match "sg13g2_buf_*" $master]} {
      error "scan enable of [$inst getName] passes through $master"
    }
    dict set old_buffers [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2 != 0} {
    error "scan enable of [$inst getName] arrives inverted"
  }
  lassign [center $inst] x y
  lappend loads [list $iterm $x $y]
}
foreach name [dict keys $old_buffers] {
  set inst [$block findInst $name]
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach load $loads {
  [lindex $load 0] disconnect
}
foreach iterm [$scan_en getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    error "scan enable also reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set level 0
while {[llength $loads] > $tree_fanout} {
  set loads [buffer_level $loads $level]
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $scan_en
}
puts "scan enable: $level levels, $buffer_count buffers, [dict size $old_buffers] old buffers removed"

foreach inst $marked_flops {
  $inst setDoNotTouch 1
}

global_connect
write_db $::env(OUTPUT_DB)
