# ==============================================================================
# pinout.tcl
# Pad list and pinout document from a DEF
# ==============================================================================

set leads_per_side 22
set sides          {west south east north}

# Direction of each pad cell, with the pin it must meet at the package
set pad_kinds {
  sg13g2_IOPadIn          {input             SIGNAL INPUT}
  sg13g2_IOPadOut16mA     {output            SIGNAL OUTPUT}
  sg13g2_IOPadTriOut16mA  {"tri-state output" SIGNAL OUTPUT}
  sg13g2_IOPadVdd         {"core supply"     POWER  {}}
  sg13g2_IOPadVss         {"core ground"     GROUND {}}
  sg13g2_IOPadIOVdd       {"I/O supply"      POWER  {}}
  sg13g2_IOPadIOVss       {"I/O ground"      GROUND {}}
}

proc fail {message} {
  puts "pinout: $message"
  exit 1
}

foreach name {INPUT_DEF SCAN_CHAIN_REPORT PINOUT_RST TECH_LEF SC_LEF ADDITIONAL_LEFS IO_BONDPAD_NAME \
              IO_OFFSET SCAN_CHAINS IO_WEST_PINS IO_SOUTH_PINS IO_EAST_PINS IO_NORTH_PINS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [list $::env(INPUT_DEF) $::env(SCAN_CHAIN_REPORT) $::env(TECH_LEF) $::env(SC_LEF) \
              {*}$::env(ADDITIONAL_LEFS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(INPUT_DEF) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A pad belongs to a side when it lies in that side's band of the ring and in
# no other, so a pad in a corner or in the core has no side.
proc side_of {inst depth} {
  set box [$inst getBBox]
  set found {}
  if {[$box xMax] <= $::die_x0 + $depth} { lappend found west }
  if {[$box xMin] >= $::die_x1 - $depth} { lappend found east }
  if {[$box yMax] <= $::die_y0 + $depth} { lappend found south }
  if {[$box yMin] >= $::die_y1 - $depth} { lappend found north }
  if {[llength $found] != 1} {
    return unknown
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Pads and bond pads
# ------------------------------------------------------------------------------

set expected {}
foreach side $sides {
  foreach name $::env(IO_[string toupper $side]_PINS) {
    dict set expected $name $side
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && ![dict exists $expected $name]} {
    fail "pad $name is not in the floorplan's pad lists"
  }
}

set bondpad_master $::env(IO_BONDPAD_NAME)
foreach side $sides {
  set side_pads($side) {}
}
dict for {name listed_side} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "pad $name is missing"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_kinds $master]} {
    fail "pad $name is a $master, which has no known direction"
  }
  lassign [dict get $pad_kinds $master] direction sig_type io_type
  if {![$inst isPlaced]} {
    fail "pad $name is not placed"
  }

  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    fail "bond pad IO_BOND_$name of pad $name is missing"
  }
  if {[[$bond getMaster] getName] ne $bondpad_master} {
    fail "bond pad IO_BOND_$name is a [[$bond getMaster] getName], not a $bondpad_master"
  }

  set depth [expr {round($::env(IO_OFFSET) * $dbu) + [[$inst getMaster] getHeight]}]
  set side [side_of $inst $depth]
  if {$side eq "unknown"} {
    fail "pad $name at ([microns [lindex [centre_of $inst] 0]], [microns [lindex [centre_of $inst] 1]]) um is on no side of the die"
  }
  if {$side ne $listed_side} {
    fail "pad $name is on the $side side, but the floorplan lists it on the $listed_side side"
  }
  if {[side_of $bond $depth] ne $side} {
    fail "bond pad IO_BOND_$name is not on the $side side with its pad"
  }

  # The bond pad's net names the pad, and the pin on it gives the package
  # direction, so a pad whose pin was lost fails here.
  set bond_iterm [$bond findITerm pad]
  if {$bond_iterm eq "NULL" || [$bond_iterm getNet] eq "NULL"} {
    fail "bond pad IO_BOND_$name is not connected"
  }
  set net [$bond_iterm getNet]
  set signal [$net getName]
  set pin [$block findBTerm $signal]
  if {$pin eq "NULL" || [$pin getNet] ne $net} {
    fail "net $signal of pad $name has no pin"
  }
  set joined 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      set joined 1
    }
  }
  if {!$joined && [$net isSpecial]} {
    set joined [expr {[$inst findITerm [string tolower $signal]] ne "NULL"
                      && [[$inst findITerm [string tolower $signal]] getNet] eq $net}]
  }
  if {!$joined} {
    fail "pad $name is not on net $signal of its bond pad"
  }
  if {[$pin getSigType] ne $sig_type} {
    fail "pin $signal of pad $name is [$pin getSigType], not $sig_type"
  }
  if {$io_type ne "" && [$pin getIoType] ne $io_type} {
    fail "pin $signal of pad $name is [$pin getIoType], not $io_type"
  }

  lassign [centre_of $bond] x y
  dict set pads $name [dict create signal $signal master $master direction $direction \
    side $side x $x y $y]
  lappend side_pads($side) $name
}

# ------------------------------------------------------------------------------
# Pad and lead numbers
# ------------------------------------------------------------------------------

# Leads count counter-clockwise from the north end of the west side, and the
# pads follow the same way round the die.
proc along {side x y} {
  switch $side {
    west  { return [expr {($::die_y1 - $y) / double($::die_y1 - $::die_y0)}] }
    south { return [expr {($x - $::die_x0) / double($::die_x1 - $::die_x0)}] }
    east  { return [expr {($y - $::die_y0) / double($::die_y1 - $::die_y0)}] }
    north { return [expr {($::die_x1 - $x) / double($::die_x1 - $::die_x0)}] }
  }
}

set order {}
set lead_base 0
foreach side $sides {
  set positions {}
  foreach name $side_pads($side) {
    lappend positions [list $name [along $side [dict get $pads $name x] [dict get $pads $name y]]]
  }
  set positions [lsort -real -index 1 $positions]
  set count [llength $positions]
  if {$count > $leads_per_side} {
    fail "$count pads on the $side side, more than its $leads_per_side leads"
  }

  # A full side is bonded one to one. On a shorter side each pad takes the
  # lead nearest its own position, so no two bond wires cross.
  set previous 0
  set previous_name ""
  set index 0
  foreach position $positions {
    lassign $position name fraction
    if {$count == $leads_per_side} {
      set lead [expr {$index + 1}]
    } else {
      set lead [expr {min($leads_per_side, max(1, int(floor($fraction * $leads_per_side)) + 1))}]
    }
    if {$lead <= $previous} {
      fail "pads $previous_name and $name on the $side side both claim lead [expr {$lead_base + $previous}]"
    }
    dict set pads $name lead [expr {$lead_base + $lead}]
    dict set pads $name fraction $fraction
    lappend order $name
    set previous $lead
    set previous_name $name
    incr index
  }
  incr lead_base $leads_per_side
}

set pad_of_lead {}
set number 0
foreach name $order {
  incr number
  dict set pads $name number $number
  dict set pad_of_lead [dict get $pads $name lead] $name
}
set unconnected {}
for {set lead 1} {$lead <= 4 * $leads_per_side} {incr lead} {
  if {![dict exists $pad_of_lead $lead]} {
    lappend unconnected $lead
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set report [open $::env(SCAN_CHAIN_REPORT)]
set chains {}
set chain -1
set line_number 0
while {[gets $report line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) length (\d+) in (\S+) out (\S+)$} $line -> chain length input output]} {
    if {[dict exists $chains $chain]} {
      fail "chain $chain is reported twice"
    }
    foreach pad [list $input $output] {
      if {![dict exists $pads $pad]} {
        fail "chain $chain uses pad $pad, which is not in the pad list"
      }
    }
    dict set chains $chain [dict create length $length input $input output $output flops 0]
  } elseif {[regexp {^  \S+$} $line] && $chain >= 0} {
    dict with chains $chain {
      incr flops
    }
  } else {
    fail "line $line_number of $::env(SCAN_CHAIN_REPORT) is not understood: $line"
  }
}
close $report
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  fail "[dict size $chains] chains in $::env(SCAN_CHAIN_REPORT), not $::env(SCAN_CHAINS)"
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is not reported"
  }
  if {[dict get $chains $chain flops] != [dict get $chains $chain length]} {
    fail "chain $chain lists [dict get $chains $chain flops] flops, not its length [dict get $chains $chain length]"
  }
  foreach {end port} [list input "VIN_RGB\[$chain\]" output "VOUT_RGB\[$chain\]"] {
    set signal [dict get $pads [dict get $chains $chain $end] signal]
    if {$signal ne $port} {
      fail "chain $chain has its $end on $signal, not $port"
    }
  }
}

# ------------------------------------------------------------------------------
# Text helpers
# ------------------------------------------------------------------------------

proc um {value} {
  return [format "%.2f" [microns $value]]
}

proc thousands {value} {
  set text [format "%.0f" $value]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc series {items} {
  if {[llength $items] < 2} {
    return [lindex $items 0]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# Leads as a short list, with runs of three or more written as a range
proc lead_list {numbers} {
  set numbers [lsort -integer $numbers]
  set parts {}
  set index 0
  while {$index < [llength $numbers]} {
    set first [lindex $numbers $index]
    set last $first
    while {$index + 1 < [llength $numbers] && [lindex $numbers $index+1] == $last + 1} {
      incr index
      incr last
    }
    if {$last - $first >= 2} {
      lappend parts "$first to $last"
    } elseif {$last > $first} {
      lappend parts $first $last
    } else {
      lappend parts $first
    }
    incr index
  }
  return [series $parts]
}

proc leads_word {numbers} {
  return [expr {[llength $numbers] > 1 ? "Leads [lead_list $numbers]" : "Lead [lindex $numbers 0]"}]
}

proc verb {numbers} {
  return [expr {[llength $numbers] > 1 ? "lie" : "lies"}]
}

proc lead_of {signal} {
  foreach name $::order {
    if {[dict get $::pads $name signal] eq $signal} {
      return [dict get $::pads $name lead]
    }
  }
  fail "no pad carries $signal"
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

proc heading {text mark} {
  return "$text\n[string repeat $mark [string length $text]]"
}

# Simple table with each column as wide as its widest cell
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list rule] $rows] {
    if {$row eq "rule"} {
      lappend lines $rule
      continue
    }
    set cells {}
    set index 0
    foreach width $widths {
      lappend cells [format "%-*s" $width [lindex $row $index]]
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# ------------------------------------------------------------------------------
# Pad table
# ------------------------------------------------------------------------------

set pad_rows {}
for {set lead 1} {$lead <= 4 * $leads_per_side} {incr lead} {
  set side [lindex $sides [expr {($lead - 1) / $leads_per_side}]]
  if {[dict exists $pad_of_lead $lead]} {
    set pad [dict get $pads [dict get $pad_of_lead $lead]]
    lappend pad_rows [list $lead [dict get $pad number] $side [dict get $pad signal] \
      [dict get $pad master] [dict get $pad direction] [um [dict get $pad x]] [um [dict get $pad y]]]
  } else {
    lappend pad_rows [list $lead "" $side NC]
  }
}

# ------------------------------------------------------------------------------
# Short sides
# ------------------------------------------------------------------------------

set side_ends {west {north south} south {west east} east {south north} north {east west}}
set short_text {}
foreach side $sides {
  if {[llength $side_pads($side)] == $leads_per_side} {
    continue
  }
  set names [lmap name $order {expr {[dict get $pads $name side] eq $side ? $name : [continue]}}]
  set length [expr {$side in {west east} ? $die_y1 - $die_y0 : $die_x1 - $die_x0}]
  set first [dict get $pads [lindex $names 0]]
  set last [dict get $pads [lindex $names end]]
  set lead_pitch [expr {$length / double($leads_per_side)}]
  set pad_pitch [expr {([dict get $last fraction] - [dict get $first fraction]) * $length / max(1, [llength $names] - 1)}]
  set signals [llength [lmap name $names {expr {[dict get $pads $name direction] in {input output "tri-state output"} ? $name : [continue]}}]]
  set supplies [expr {[llength $names] - $signals}]

  set base [expr {[lsearch $sides $side] * $leads_per_side}]
  set before {}
  set after {}
  set inside {}
  foreach lead $unconnected {
    if {$lead <= $base || $lead > $base + $leads_per_side} {
      continue
    }
    if {$lead < [dict get $first lead]} {
      lappend before $lead
    } elseif {$lead > [dict get $last lead]} {
      lappend after $lead
    } else {
      lappend inside $lead
    }
  }

  set text "The $side side carries [llength $names] pads, $signals signals and $supplies supplies,\
    spread over the side at a mean pitch of [format %.1f [microns $pad_pitch]] um, while the leads\
    are [format %.1f [microns $lead_pitch]] um apart. Each pad is bonded to the lead nearest to it.\
    The bond pad centre's distance along the side, as a fraction of the side, is compared with\
    (i - 0.5)/$leads_per_side for lead i of the side. No wire then runs more than half a lead pitch\
    along the side, and no two wires cross."
  lassign [dict get $side_ends $side] start_end finish_end
  if {[llength $before] > 0} {
    append text " [leads_word $before] [verb $before] beyond the $start_end end of the pad row, before\
      [dict get $first signal] on lead [dict get $first lead]."
  }
  if {[llength $after] > 0} {
    append text " [leads_word $after] [verb $after] beyond its $finish_end end, after\
      [dict get $last signal] on lead [dict get $last lead]."
  }
  foreach lead $inside {
    set low_lead [expr {$lead - 1}]
    while {![dict exists $pad_of_lead $low_lead]} {
      incr low_lead -1
    }
    set high_lead [expr {$lead + 1}]
    while {![dict exists $pad_of_lead $high_lead]} {
      incr high_lead
    }
    set low [dict get $pads [dict get $pad_of_lead $low_lead]]
    set high [dict get $pads [dict get $pad_of_lead $high_lead]]
    set gap [expr {hypot([dict get $high x] - [dict get $low x], [dict get $high y] - [dict get $low y])}]
    append text " Lead $lead lies between [dict get $low signal] and [dict get $high signal]\
      (pads [dict get $low number] and [dict get $high number]), whose bond pads are\
      [format %.1f [microns $gap]] um apart."
    if {$pad_pitch > $lead_pitch} {
      append text " The pads are spaced wider than the leads and gain on them along the side,\
        here by a whole lead pitch."
    }
  }
  lappend short_text [paragraph $text]
}

# ------------------------------------------------------------------------------
# Scan tables
# ------------------------------------------------------------------------------

set chain_rows {}
set scan_inputs {}
set scan_outputs {}
foreach chain [lsort -integer [dict keys $chains]] {
  set info [dict get $chains $chain]
  set input [dict get $pads [dict get $info input]]
  set output [dict get $pads [dict get $info output]]
  lappend chain_rows [list $chain [dict get $input signal] [dict get $input lead] \
    [dict get $output signal] [dict get $output lead] [dict get $info length]]
  lappend scan_inputs [dict get $input lead]
  lappend scan_outputs [dict get $output lead]
}

set last_chain [expr {$::env(SCAN_CHAINS) - 1}]
set test_rows [list \
  [list "VIN_RGB\[$last_chain:0\]" [lead_list $scan_inputs] "scan inputs of chains $last_chain to 0"] \
  [list "VOUT_RGB\[$last_chain:0\]" [lead_list $scan_outputs] "scan outputs of chains $last_chain to 0"] \
  [list SCAN_EN [lead_of SCAN_EN] "1 shifts the chains, 0 captures"] \
  [list CORE_CLK [lead_of CORE_CLK] "shift and capture clock of every flip-flop"] \
  [list PCLK_IN [lead_of PCLK_IN] "not used, its clock tree takes CORE_CLK"] \
  [list SCK [lead_of SCK] "not used, its clock tree takes CORE_CLK"] \
  [list PCLK_OUT [lead_of PCLK_OUT] "CORE_CLK inverted"] \
  [list RST_N [lead_of RST_N] "resets every flip-flop directly, past the synchronizers"]]

# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

set counts [lmap side $sides {llength $side_pads($side)}]
set blocks [list \
  ".. [string repeat = 78]\n.. pinout.rst\n.. Generated by scripts/pinout.tcl from final DEF, do not edit\n.. [string repeat = 78]" \
  "================================\nDolerite-WRP pad list and pinout\n================================" \
  [heading "1 Package" =] \
  [paragraph "Dolerite-WRP has [llength $order] pads on a die of [thousands [microns [expr {$die_x1 - $die_x0}]]] um\
    by [thousands [microns [expr {$die_y1 - $die_y0}]]] um, bonded in an 88-lead QFN with $leads_per_side\
    leads a side. The die sits in the package with its north edge towards the north leads.\
    The west, south, east and north sides hold [series $counts] pads, and\
    [llength $unconnected] leads are not connected. The signals and their timing are specified\
    in the pin and register interface, and the design specification gives the pad order\
    of each side (section 9.2, Pads)."] \
  [heading "1.1 Numbering" -] \
  [paragraph "Lead 1 is at the north end of the west side, and the leads count counter-clockwise\
    seen from the top. The west side holds leads 1 to 22 from north to south, the south side\
    23 to 44 from west to east, the east side 45 to 66 from south to north and the north side\
    67 to 88 from east to west. The pads are numbered 1 to [llength $order] in the same direction round\
    the die, starting with the northmost pad of the west side. These numbers differ from the\
    positions per side in the design specification."] \
  [paragraph "A side with $leads_per_side pads is bonded one to one, pad to lead, in order. A side\
    with fewer pads is bonded as described in section 3."] \
  [paragraph "The position of a pad is the centre of its ``$bondpad_master`` bond pad, in um from the\
    south-west corner of the die."] \
  [heading "2 Pad list" =] \
  [paragraph "The leads, the pads bonded to them and the bond pad centres are listed below. The\
    direction is that of the package pin. NC marks a lead without a bond wire."] \
  [table {Lead Pad Side Signal {Pad cell} Direction {x (um)} {y (um)}} $pad_rows] \
  [heading "3 Unconnected leads" =] \
  {*}$short_text \
  [paragraph "[leads_word $unconnected] are not connected to the die. The board may leave them\
    open or tie them to ground."] \
  [heading "4 Scan" =] \
  [heading "4.1 Chains" -] \
  [paragraph "Under TEST_MODE the $::env(SCAN_CHAINS) scan chains shift on CORE_CLK while SCAN_EN is 1. Their\
    inputs, outputs and lengths in flip-flops are listed below."] \
  [table {Chain {Scan in} Lead {Scan out} Lead Length} $chain_rows] \
  [heading "4.2 Pins under TEST_MODE" -] \
  [paragraph "With TEST_MODE (lead [lead_of TEST_MODE]) at 1 the pins below change function, and the\
    other pins keep their functional use."] \
  [table {Pin Lead {Use with TEST_MODE at 1}} $test_rows]]

set output [open $::env(PINOUT_RST) w]
puts $output [join $blocks "\n\n"]
close $output
puts "pinout: [llength $order] pads, unconnected leads [lead_list $unconnected],\
  [dict size $chains] chains"
