# ==============================================================================
# spare_report.tcl
# Spare clusters, their pins, tie loads and distances
# ==============================================================================

set tie_fanout 8
set cell_order {u_flop u_mux u_nand u_nor u_xor u_aoi u_oai u_inv
                u_tie_high u_tie_low_a u_tie_low_b}
set revision_bits 8
set clock_pads    {u_pad_CORE_CLK CORE_CLK u_pad_PCLK_IN PCLK_IN u_pad_SCK SCK}
set domains       {CORE_CLK PCLK_IN SCK}
set units         {u_core/u_regs u_core/u_spi u_core/u_vin u_core/u_vout}

# Names in the database keep the escapes of the netlist.
set spare_pattern    {^u_core/(u_spare_[a-z0-9_]+|g_spare_core\[[0-9]+\]\.u_spare)/[a-z0-9_]+$}
set revision_pattern {^u_core/u_regs/u_revision/}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set problems 0
foreach name {INPUT_DEF SPARE_PLACES SCAN_CHAIN_REPORT SPARE_DISTANCE SPARE_REPORT TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    incr problems
  }
}
if {$problems == 0} {
  foreach path [list $::env(INPUT_DEF) $::env(SPARE_PLACES) $::env(SCAN_CHAIN_REPORT) \
                  $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    if {![file readable $path]} {
      puts "FAIL: cannot read $path"
      incr problems
    }
  }
  if {![string is double -strict $::env(SPARE_DISTANCE)] || $::env(SPARE_DISTANCE) <= 0} {
    puts "FAIL: SPARE_DISTANCE $::env(SPARE_DISTANCE) is not a distance in um"
    incr problems
  }
}
if {$problems > 0} {
  puts "spare-report: FAIL, $problems problems"
  exit 1
}
set max_distance $::env(SPARE_DISTANCE)

file mkdir [file dirname $::env(SPARE_REPORT)]
set output [open $::env(SPARE_REPORT) w]

proc report {line} {
  puts $line
  puts $::output $line
}

proc fail {message} {
  report "FAIL: $message"
  incr ::problems
}

proc pass {message} {
  report "pass: $message"
}

proc finish {} {
  if {$::problems > 0} {
    report "spare-report: FAIL, $::problems problems"
    close $::output
    exit 1
  }
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

report "spare report of $::env(INPUT_DEF)"
report "places $::env(SPARE_PLACES)"
report "chains $::env(SCAN_CHAIN_REPORT)"
report "distance rule $max_distance um (Manhattan, between cell centres)"

# A metal ECO's file names the pins that it moved. Those pins must be on the
# nets that it gives, and every other spare pin keeps its spare state.
set eco_pins [dict create]
set eco_cells [dict create]
if {[info exists ::env(ECO_FILE)] && [string trim $::env(ECO_FILE)] ne ""} {
  report "ECO file $::env(ECO_FILE)"
  if {![file readable $::env(ECO_FILE)]} {
    fail "cannot read $::env(ECO_FILE)"
    finish
  }
  set line_number 0
  set file [open $::env(ECO_FILE)]
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $fields] == 0 || ([llength $fields] == 2 && [lindex $fields 0] eq "net")} {
      continue
    }
    if {[llength $fields] != 3} {
      fail "line $line_number of the ECO file is not understood"
      report "  $line"
      continue
    }
    lassign $fields inst pin net
    dict set eco_pins $inst/$pin $net
    dict set eco_cells $inst 1
  }
  close $file
  if {[dict size $eco_pins] == 0} {
    fail "the ECO file moves no pin"
  }
  finish
}
report ""

# ------------------------------------------------------------------------------
# Places file
# ------------------------------------------------------------------------------

# Each cluster line is followed by its cells, and the revision line by the
# ties, as the spare step writes them.
set number {^-?[0-9]+(\.[0-9]+)?$}
set places [dict create]
set clusters [dict create]
set revision_cells {}
set group ""
set line_number 0
set file [open $::env(SPARE_PLACES)]
while {[gets $file line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  set numbers [lrange $fields 3 6]
  if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
    continue
  }
  if {[lindex $fields 0] eq "cluster" && [llength $fields] == 7 \
      && [llength [lsearch -all -not -regexp $numbers $number]] == 0} {
    set group [lindex $fields 1]
    if {[dict exists $clusters $group]} {
      fail "cluster $group stands twice in the places file"
    }
    dict set clusters $group [dict create region [lindex $fields 2] cells {}]
  } elseif {[lindex $fields 0] eq "revision" && [llength $fields] == 7 && [lindex $fields 2] eq "beside" \
      && [llength [lsearch -all -not -regexp $numbers $number]] == 0} {
    set group revision
  } elseif {[regexp {^\s} $line] && [llength $fields] == 5 && $group ne "" \
      && [regexp $number [lindex $fields 2]] && [regexp $number [lindex $fields 3]] \
      && [lindex $fields 4] in {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    lassign $fields name master x y orient
    if {[dict exists $places $name]} {
      fail "cell $name stands twice in the places file"
    }
    dict set places $name [dict create master $master x $x y $y orient $orient group $group]
    if {$group eq "revision"} {
      lappend revision_cells $name
    } else {
      dict with clusters $group {
        lappend cells $name
      }
    }
  } else {
    fail "line $line_number of the places file is not understood"
    report "  $line"
  }
}
close $file
if {[dict size $clusters] == 0} {
  fail "the places file holds no cluster"
}
dict for {cluster entry} $clusters {
  set names [lmap cell [dict get $entry cells] {string range $cell [string length $cluster/] end}]
  if {[lsort $names] ne [lsort $cell_order] || [lsearch -exact [dict get $entry cells] $cluster/u_flop] < 0} {
    fail "cluster $cluster holds [lsort $names] in the places file, not the cells of a half cluster"
  }
}
set expected_revision {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  lappend expected_revision u_core/u_regs/u_revision/g_bit\[$bit\].u_high u_core/u_regs/u_revision/g_bit\[$bit\].u_low
}
if {[lsort $revision_cells] ne [lsort $expected_revision]} {
  fail "the places file holds [llength $revision_cells] revision ties, not the $revision_bits pairs of g_bit"
}

# A places file that cannot be read leaves nothing to compare against.
finish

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
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Spare and revision cells by name, the logic cells with their centres, and
# every tie cell. Fillers, decaps and antenna diodes are CORE SPACER and CORE
# ANTENNACELL in the kit, pads and bond pads are PAD and COVER, and macros
# BLOCK, so a logic cell is a master of plain class CORE.
set spare_insts [dict create]
set logic {}
set flops {}
set ties {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    lappend ties $inst
  }
  if {[regexp $spare_pattern $name] || [regexp $revision_pattern $name]} {
    dict set spare_insts $name $inst
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lappend logic $inst {*}[centre_of $inst]
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
    lappend flops $inst
  }
}
report "design: [expr {[llength $logic] / 3}] logic cells, [llength $flops] flip-flops outside the spares, [llength $ties] tie cells"
report ""

foreach name [lsort -dictionary [dict keys $spare_insts]] {
  if {![dict exists $places $name]} {
    fail "spare $name is not in the places file"
  }
}

# Every pin of the ECO file, spare or not, on the net that the file gives
if {[dict size $eco_pins] > 0} {
  set inst_by_name [dict create]
  foreach inst [$block getInsts] {
    dict set inst_by_name [plain_name $inst] $inst
  }
  set eco_problems $problems
  dict for {key wanted} $eco_pins {
    set cut [string last / $key]
    set name [string range $key 0 [expr {$cut - 1}]]
    set pin [string range $key [expr {$cut + 1}] end]
    if {![dict exists $inst_by_name $name]} {
      fail "cell $name of the ECO file is missing"
      continue
    }
    set iterm [[dict get $inst_by_name $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "cell $name of the ECO file has no pin $pin"
      continue
    }
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
    if {$actual ne $wanted} {
      fail "pin $key is on [expr {$actual eq "-" ? "no net" : "net $actual"}], not on $wanted as the ECO file gives"
    }
  }
  if {$problems == $eco_problems} {
    pass "[dict size $eco_pins] pins of [dict size $eco_cells] cells on the nets of the ECO file"
  }
}

# ------------------------------------------------------------------------------
# Nets and their walks
# ------------------------------------------------------------------------------

proc is_load {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}

# Antenna diodes that repair puts on a net are no load.
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      lappend result $iterm
    }
  }
  return $result
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc port_loads {net} {
  return [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
}

# Drivers of a net as pairs of description and tie value (low, high or empty)
proc drivers {net} {
  set result {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ni {OUTPUT INOUT} || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set value ""
    switch -- [[[$iterm getInst] getMaster] getName]/[$mterm getName] {
      sg13g2_tiehi/L_HI { set value high }
      sg13g2_tielo/L_LO { set value low }
    }
    lappend result [list [pin_name $iterm] $value]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend result [list "port [$bterm getName]" ""]
    }
  }
  return $result
}

# Walks back from a net through the cells of a pass list (master pattern and
# input pin) to the first driver that is not one of them.
proc source_of {net through} {
  set ::source_inversions 0
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach {pattern pin} $through {
      if {[string match $pattern $master]} {
        set input $pin
        break
      }
    }
    if {$input eq "" || [$inst findITerm $input] eq "NULL"} {
      return $driver
    }
    if {[string match sg13g2_inv_* $master]} {
      incr ::source_inversions
    }
    set net [[$inst findITerm $input] getNet]
  }
  return NULL
}

# Loads of a net, looking forward through the cells of a pass list (master
# pattern and output pin)
proc sinks_of {net through} {
  set result {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      foreach {pattern pin} $through {
        if {[string match $pattern $master]} {
          set output $pin
          break
        }
      }
      if {$output eq ""} {
        lappend result $iterm
      } else {
        lappend frontier [[$inst findITerm $output] getNet]
      }
    }
  }
  return $result
}

set clock_through  {sg13g2_buf_* A sg13g2_inv_* A sg13g2_mux2_* A0 sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK}
set buffer_through {sg13g2_buf_* A}
set scan_through   {sg13g2_buf_* A sg13g2_dlygate* A sg13g2_inv_* A}
set scan_forward   {sg13g2_buf_* X sg13g2_dlygate* X sg13g2_inv_* Y}

# Clock domain of a flip-flop by the pad its clock comes from, kept by net
# since thousands of flops share a few nets
set clock_cache [dict create]
proc domain_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set id [[$iterm getNet] getId]
  if {![dict exists $::clock_cache $id]} {
    set driver [source_of [$iterm getNet] $::clock_through]
    set domain ""
    if {$driver ne "NULL" && [dict exists $::clock_pads [plain_name [$driver getInst]]]} {
      set domain [dict get $::clock_pads [plain_name [$driver getInst]]]
    }
    dict set ::clock_cache $id $domain
  }
  return [dict get $::clock_cache $id]
}

proc implied_domain {cluster} {
  switch -glob -- $cluster {
    u_core/u_spare_video_* { return PCLK_IN }
    u_core/u_spare_spi     { return SCK }
    u_core/g_spare_core*   { return CORE_CLK }
  }
  return ""
}

foreach pad [list {*}[dict keys $clock_pads] u_pad_SCAN_EN] {
  if {[$block findInst $pad] eq "NULL"} {
    fail "pad $pad is missing"
  }
}

# Flops on the chains, by the chain report
set chained [dict create]
set chain -1
set line_number 0
set file [open $::env(SCAN_CHAIN_REPORT)]
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) length \d+ in \S+ out \S+$} $line -> chain]} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> flop] && $chain >= 0} {
    dict set chained $flop $chain
  } else {
    fail "line $line_number of the chain report is not understood"
  }
}
close $file

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# The places file keeps two decimals, so a cell within 5 nm of its place is on
# it. The next site is 480 nm away.
set place_tolerance [expr {0.005 * $dbu}]
array set status_word {FIRM FIXED LOCKED FIXED COVER COVER PLACED PLACED SUGGESTED PLACED UNPLACED UNPLACED NONE UNPLACED}
proc check_place {name} {
  set place [dict get $::places $name]
  if {![dict exists $::spare_insts $name]} {
    fail "spare $name is missing"
    return ""
  }
  set inst [dict get $::spare_insts $name]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $place master]} {
    fail "spare $name is $master, not [dict get $place master]"
  }
  lassign [$inst getLocation] x y
  set dx [expr {$x - [dict get $place x] * $::dbu}]
  set dy [expr {$y - [dict get $place y] * $::dbu}]
  if {abs($dx) > $::place_tolerance || abs($dy) > $::place_tolerance} {
    fail "spare $name is moved by ([microns $dx], [microns $dy]) um from its place"
  }
  if {[$inst getOrient] ne [dict get $place orient]} {
    fail "spare $name is in [$inst getOrient], not [dict get $place orient]"
  }
  set status $::status_word([$inst getPlacementStatus])
  if {$status ne "FIXED"} {
    fail "spare $name is $status, not FIXED"
  }
  return $inst
}

# One row of the table for a cluster or the revision ties. The centre is the
# middle of the box around the cells found.
proc group_row {group domain region names} {
  set found {}
  set masters {}
  set states {}
  foreach name $names {
    set inst [check_place $name]
    if {$inst ne ""} {
      lappend found $inst
      dict incr masters [string map {sg13g2_ {}} [[$inst getMaster] getName]]
      dict incr states $::status_word([$inst getPlacementStatus])
    }
  }
  if {[llength $found] == 0} {
    report [format "%-34s %-9s %-11s %9s %9s  %s" $group $domain $region - - "no cells"]
    return ""
  }
  set boxes [lmap inst $found {$inst getBBox}]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
  set cells [join [lmap {state count} $states {list $count $state}]]
  dict for {master count} [lsort -stride 2 $masters] {
    append cells [expr {$count > 1 ? "  $master x$count" : "  $master"}]
  }
  report [format "%-34s %-9s %-11s %9s %9s  %s" $group $domain $region [microns $x] [microns $y] $cells]
  return [list $x $y]
}

report "1 Clusters"
report ""
report [format "%-34s %-9s %-11s %9s %9s  %s" cluster domain region "x (um)" "y (um)" cells]
set cluster_places {}
set spare_flops {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set wanted [implied_domain $cluster]
  if {$wanted eq ""} {
    fail "cluster $cluster implies no clock domain by its name"
  }
  set domain ""
  if {[dict exists $spare_insts $cluster/u_flop]} {
    set flop [dict get $spare_insts $cluster/u_flop]
    set domain [domain_of $flop]
    if {$domain eq ""} {
      fail "the clock of $cluster/u_flop comes from no clock pad"
    } elseif {$domain ne $wanted} {
      fail "$cluster/u_flop is clocked by $domain, not $wanted"
    } else {
      lappend spare_flops $domain {*}[centre_of $flop] $cluster
    }
  }
  set centre [group_row $cluster [expr {$domain ne "" ? $domain : "-"}] [dict get $clusters $cluster region] \
    [dict get $clusters $cluster cells]]
  if {$centre ne ""} {
    lappend cluster_places $wanted {*}$centre $cluster
  }
}
group_row u_core/u_regs/u_revision - beside $revision_cells
if {$problems == 0} {
  pass "[dict size $clusters] clusters and [llength $revision_cells] revision ties at their places, FIXED and of their cells"
}
set cluster_count [dict size $clusters]
set problems_before_pins $problems
report ""

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A tied input sits on a net that exactly one tie cell drives.
proc tied_state {iterm wanted} {
  set pin [pin_name $iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "input $pin is unconnected"
    return floating
  }
  set drivers [drivers $net]
  if {[llength $drivers] != 1 || [lindex $drivers 0 1] eq ""} {
    set names [lmap driver $drivers {lindex $driver 0}]
    fail "input $pin is on net [plain_name $net], not on the net of one tie cell"
    report "  driven by [expr {$names eq "" ? "nothing" : [join $names {, }]}]"
    return net
  }
  set value [lindex $drivers 0 1]
  if {$wanted ne "" && $value ne $wanted} {
    fail "input $pin is tied $value, not $wanted"
  }
  return $value
}

proc open_state {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  set count [expr {[llength [loads $net]] + [port_loads $net]}]
  if {$count > 0} {
    set loads [expr {$count == 1 ? "1 load" : "$count loads"}]
    fail "output [pin_name $iterm] drives $loads on net [plain_name $net], not open"
    return $loads
  }
  return open
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[plain_name $inst] has no pin $pin"
  }
  return $iterm
}

proc flop_pins {inst} {
  set name [plain_name $inst]
  set states {}
  foreach {pin value} {D low RESET_B high} {
    set iterm [pin_of $inst $pin]
    if {$iterm ne "NULL" && [eco_named $iterm]} {
      lappend states $pin eco
    } elseif {$iterm ne "NULL"} {
      lappend states $pin [tied_state $iterm $value]
    }
  }
  set iterm [pin_of $inst Q_N]
  if {$iterm ne "NULL" && [eco_named $iterm]} {
    lappend states Q_N eco
  } elseif {$iterm ne "NULL"} {
    lappend states Q_N [open_state $iterm]
  }
  lappend states CLK [expr {[domain_of $inst] ne "" ? [domain_of $inst] : "none"}]

  # Scan enable from its pad through the buffers of its tree, and on the
  # routed layout the delay cells of hold repair and the inverter pairs of
  # repair
  set iterm [pin_of $inst SCE]
  if {$iterm ne "NULL"} {
    set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [source_of [$iterm getNet] $::scan_through]}]
    if {$driver ne "NULL" && $::source_inversions % 2 != 0} {
      fail "scan enable of $name arrives inverted"
      lappend states SCE inverted
    } elseif {$driver ne "NULL" && [pin_name $driver] eq "u_pad_SCAN_EN/p2c"} {
      lappend states SCE SCAN_EN
    } else {
      fail "scan enable of $name does not come from u_pad_SCAN_EN"
      lappend states SCE none
    }
  }

  # Scan data from the flop before it or a chain input pad, through the
  # buffers and delay cells that repair may add
  set iterm [pin_of $inst SCD]
  if {$iterm ne "NULL"} {
    set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [source_of [$iterm getNet] $::scan_through]}]
    set source ""
    if {$driver ne "NULL" && $::source_inversions % 2 == 0} {
      set master [[[$driver getInst] getMaster] getName]
      set pin [[$driver getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "Q") \
          || ([string match u_pad_VIN_RGB_* [plain_name [$driver getInst]]] && $pin eq "p2c")} {
        set source [pin_name $driver]
      }
    }
    if {$source eq ""} {
      fail "scan input of $name comes from no scan flop or chain input pad"
      lappend states SCD none
    } else {
      lappend states SCD chain
    }
  }

  # Q on to the next flop, or to the scan-out mux in front of a chain output pad
  set iterm [pin_of $inst Q]
  if {$iterm ne "NULL"} {
    set reaches 0
    foreach sink [expr {[$iterm getNet] eq "NULL" ? {} : [sinks_of [$iterm getNet] $::scan_forward]}] {
      set sink_inst [$sink getInst]
      set master [[$sink_inst getMaster] getName]
      set pin [[$sink getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        set reaches 1
      } elseif {[string match sg13g2_mux2_* $master] && $pin eq "A1"} {
        foreach pad [sinks_of [[$sink_inst findITerm X] getNet] $::buffer_through] {
          if {[string match u_pad_VOUT_RGB_*/c2p [pin_name $pad]]} {
            set reaches 1
          }
        }
      }
    }
    if {!$reaches} {
      fail "output Q of $name reaches no scan flop or scan-out mux"
      lappend states Q none
    } else {
      lappend states Q chain
    }
  }

  if {[dict exists $::chained $name]} {
    lappend states chain [dict get $::chained $name]
  } else {
    fail "$name is not in the chain report"
    lappend states chain none
  }
  return $states
}

proc eco_named {iterm} {
  return [dict exists $::eco_pins [pin_name $iterm]]
}

proc gate_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[eco_named $iterm]} {
      lappend [expr {[$mterm getIoType] eq "INPUT" ? "inputs" : "outputs"}] [$mterm getName] eco
    } elseif {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName] [tied_state $iterm ""]
    } else {
      lappend outputs [$mterm getName] [open_state $iterm]
    }
  }
  return [concat [lsort -stride 2 $inputs] [lsort -stride 2 $outputs]]
}

proc tie_pins {inst} {
  set iterm [tie_output $inst]
  set net [$iterm getNet]
  set count [expr {$net eq "NULL" ? 0 : [llength [loads $net]]}]
  return [list [[$iterm getMTerm] getName] "drives $count"]
}

proc pin_line {name states} {
  set line [format "%-44s" $name]
  foreach {pin state} $states {
    append line [format "  %s %s" $pin $state]
  }
  report $line
}

report "2 Pins"
report ""
report "Inputs are tied low or high by one tie cell, outputs open, and each"
report "flip-flop is clocked by its domain and stitched into a chain. A pin"
report "marked eco is one that the ECO file moved, checked in the design section."
report ""
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  foreach name [dict get $clusters $cluster cells] {
    if {![dict exists $spare_insts $name]} {
      continue
    }
    set inst [dict get $spare_insts $name]
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_sdf* - sg13g2_df* { pin_line $name [flop_pins $inst] }
      sg13g2_tie*              { pin_line $name [tie_pins $inst] }
      default                  { pin_line $name [gate_pins $inst] }
    }
  }
}
report ""

# Each bit drives the read mux from one of its two ties, and the other is
# open. Which one drives is the revision, set by metal.
set revision 0
set revision_read 1
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set driving {}
  foreach side {u_high u_low} {
    set name u_core/u_regs/u_revision/g_bit\[$bit\].$side
    if {![dict exists $spare_insts $name]} {
      set revision_read 0
      continue
    }
    set inst [dict get $spare_insts $name]
    set net [[tie_output $inst] getNet]
    set count [expr {$net eq "NULL" ? 0 : [llength [loads $net]] + [port_loads $net]}]
    if {$count > 0} {
      lappend driving $side
    }
    pin_line $name [list [[[tie_output $inst] getMTerm] getName] [expr {$count > 0 ? "drives $count" : "open"}]]
  }
  if {[llength $driving] != 1} {
    fail "revision bit $bit is driven by [expr {$driving eq "" ? "neither tie" : "both ties"}], not exactly one"
    set revision_read 0
  } elseif {$driving eq "u_high"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
}
if {$revision_read} {
  pass "revision [format 0x%02X $revision] set by the ties, one driving and one open per bit"
}
if {$problems == $problems_before_pins} {
  pass [expr {[dict size $eco_pins] > 0 ? "every spare pin that the ECO file leaves in its spare state"
                                       : "every spare pin in its expected state"}]
}
report ""

# ------------------------------------------------------------------------------
# Tie loads
# ------------------------------------------------------------------------------

report "3 Tie loads"
report ""
report [format "%-44s  %-6s  %s" tie cell loads]
set design_ties 0
set design_most 0
set heaviest 0
set tie_names [dict create]
foreach inst $ties {
  dict set tie_names [plain_name $inst] $inst
}
foreach name [lsort -dictionary [dict keys $tie_names]] {
  set inst [dict get $tie_names $name]
  set net [[tie_output $inst] getNet]
  set count [expr {$net eq "NULL" ? 0 : [llength [loads $net]]}]
  set heaviest [expr {max($heaviest, $count)}]
  if {[dict exists $spare_insts $name]} {
    report [format "%-44s  %-6s  %d" $name [string map {sg13g2_ {}} [[$inst getMaster] getName]] $count]
  } else {
    incr design_ties
    set design_most [expr {max($design_most, $count)}]
  }
  if {$count > $tie_fanout} {
    fail "tie $name drives $count inputs, above $tie_fanout"
  }
}
report "$design_ties tie cells of the design logic, largest load $design_most"
if {$heaviest <= $tie_fanout} {
  pass "every tie cell drives at most $tie_fanout inputs (largest $heaviest)"
}
report ""

# ------------------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------------------

report "4 Distances"
report ""

# Nearest of a flat list of {key x y name} entries, with key matched
proc nearest {places key x y} {
  set best ""
  set best_name ""
  foreach {entry_key entry_x entry_y entry_name} $places {
    if {$key ne "" && $entry_key ne $key} {
      continue
    }
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_name $entry_name
    }
  }
  return [list $best $best_name]
}

# Logic cells to the nearest cluster centre. With about 50 clusters the plain
# double loop is fast enough on the final DEF.
set cluster_points {}
foreach {domain x y cluster} $cluster_places {
  lappend cluster_points $x $y $cluster
}
set cell_worst -1
set beyond {}
foreach {inst x y} $logic {
  set best ""
  foreach {cx cy cluster} $cluster_points {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  if {$best eq ""} {
    break
  }
  if {$best > $cell_worst} {
    set cell_worst $best
    set worst_cell $inst
    set worst_cluster $best_cluster
  }
  if {$best > $max_distance * $dbu} {
    lappend beyond $inst
  }
}
if {$cell_worst < 0} {
  fail "no logic cell or no cluster to measure"
} else {
  report "largest distance from a logic cell to a cluster: [microns $cell_worst] um,"
  report "  from [plain_name $worst_cell] to $worst_cluster"
  if {[llength $beyond] == 0} {
    pass "every logic cell within $max_distance um of a cluster"
  }
  foreach inst [lrange $beyond 0 9] {
    fail "cell [plain_name $inst] is beyond $max_distance um of every cluster"
  }
  if {[llength $beyond] > 10} {
    fail "[llength $beyond] logic cells beyond $max_distance um of every cluster in all"
  }
}
report ""

# Flip-flops to the nearest spare flip-flop of their own domain
report "Flip-flops to the nearest spare flip-flop of their own clock domain:"
report ""
report [format "%-9s %7s %6s %9s  %s" domain flops spares "most (um)" "from flop, to the spare of cluster"]
set flop_places {}
foreach inst $flops {
  set domain [domain_of $inst]
  lappend flop_places $domain {*}[centre_of $inst] $inst
}
foreach domain $domains {
  set spares [llength [lsearch -all -exact [lmap {key x y name} $spare_flops {set key}] $domain]]
  set count 0
  set farthest -1
  foreach {key x y inst} $flop_places {
    if {$key ne $domain} {
      continue
    }
    incr count
    lassign [nearest $spare_flops $domain $x $y] distance cluster
    if {$distance ne "" && $distance > $farthest} {
      set farthest $distance
      set worst_flop $inst
      set worst_cluster $cluster
    }
  }
  if {$farthest < 0} {
    report [format "%-9s %7d %6d %9s" $domain $count $spares -]
  } else {
    report [format "%-9s %7d %6d %9s  %s, %s" $domain $count $spares [microns $farthest] [plain_name $worst_flop] $worst_cluster]
  }
}
set unclocked [llength [lsearch -all -exact [lmap {key x y name} $flop_places {set key}] ""]]
if {$unclocked > 0} {
  report "$unclocked flip-flops have a clock from no clock pad and are left out."
}
report ""
report "These distances are reported only and held to no rule. PCLK_IN and SCK"
report "have only the spare flip-flops beside the video and SPI logic (the spares"
report "column), so a far flip-flop of those domains is expected."
report ""

# Units that an ECO most often changes, to the nearest cluster of their domain
report "Units to the nearest cluster of their clock domain (flip-flop centroid):"
report ""
report [format "%-24s %-9s %6s %9s %9s %9s  %s" unit domain flops "x (um)" "y (um)" "dist (um)" cluster]
set unit_list {}
foreach unit $units {
  lappend unit_list $unit "$unit/*"
}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend unit_list "u_core/u_bank$bank tag" "u_core/u_bank$bank/*tag*"
}
foreach {unit pattern} $unit_list {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set by_domain [dict create]
  foreach {key x y inst} $flop_places {
    if {[string match $pattern [plain_name $inst]]} {
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      dict incr by_domain $key
    }
  }
  if {$count == 0} {
    fail "unit $unit has no flip-flops"
    continue
  }
  set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $by_domain] 0]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [nearest $cluster_places $domain $x $y] distance cluster
  if {$distance eq ""} {
    fail "unit $unit has no cluster of its domain [expr {$domain eq "" ? "none" : $domain}]"
    continue
  }
  report [format "%-24s %-9s %6d %9s %9s %9s  %s" $unit $domain $count [microns $x] [microns $y] \
    [microns $distance] $cluster]
}
report ""

# ------------------------------------------------------------------------------
# Spares left after an ECO
# ------------------------------------------------------------------------------

if {[dict size $eco_pins] > 0} {
  report "5 Spares left"
  report ""
  report "Cells that the ECO file uses, and the spares left, by cluster:"
  report ""
  report [format "%-34s %-9s %9s %9s  %-24s %s" cluster domain "x (um)" "y (um)" used left]
  set gates [lrange $cell_order 0 7]
  set used_count [dict create]
  set left_count [dict create]
  foreach {domain x y cluster} $cluster_places {
    set used {}
    set left 0
    foreach cell $gates {
      if {[dict exists $eco_cells $cluster/$cell]} {
        lappend used [string range $cell 2 end]
        dict incr used_count $cell
      } else {
        incr left
        dict incr left_count $cell
      }
    }
    if {[llength $used] > 0} {
      report [format "%-34s %-9s %9s %9s  %-24s %d" $cluster $domain [microns $x] [microns $y] [join $used {, }] $left]
    }
  }
  report ""
  report "Spares by type over the [dict size $clusters] clusters:"
  report ""
  report [format "%-8s %5s %5s" type used left]
  foreach cell $gates {
    report [format "%-8s %5d %5d" [string range $cell 2 end] \
      [expr {[dict exists $used_count $cell] ? [dict get $used_count $cell] : 0}] \
      [expr {[dict exists $left_count $cell] ? [dict get $left_count $cell] : 0}]]
  }
  report ""
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

finish
report "spare-report: pass, $cluster_count clusters, [llength $revision_cells] revision ties,\
  largest distance [microns $cell_worst] um of $max_distance, largest tie load $heaviest"
close $output
