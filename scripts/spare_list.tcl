# ==============================================================================
# spare_list.tcl
# Spare cell list of a layout, and its read-back
# ==============================================================================

set clock_pads {u_pad_CORE_CLK CORE_CLK u_pad_PCLK_IN PCLK_IN u_pad_SCK SCK}
set orient_word {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FW MXR90 FE}

# Names in the database keep the escapes of the netlist.
set spare_pattern {^(u_core/(u_spare_[a-z0-9_]+|g_spare_core\[[0-9]+\]\.u_spare))/[a-z0-9_]+$}
set revision_pattern {^(u_core/u_regs/u_revision)/g_bit\[[0-9]+\]\.u_(high|low)$}

proc fail {message} {
  puts "spare-list: $message"
  exit 1
}

foreach name {INPUT_DEF SPARE_LIST TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach path [list $::env(INPUT_DEF) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set checking [expr {[info exists ::env(SPARE_LIST_CHECK)] && $::env(SPARE_LIST_CHECK) eq "1"}]
if {$checking && ![file readable $::env(SPARE_LIST)]} {
  fail "cannot read $::env(SPARE_LIST)"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decimals [expr {int(ceil(log10($dbu) - 1e-9))}]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

proc has_load {net} {
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
        && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc tied {net} {
  set drivers 0
  set ties 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] ni {POWER GROUND}} {
      incr drivers
      if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        incr ties
      }
    }
  }
  return [expr {$drivers == 1 && $ties == 1 && [llength [$net getBTerms]] == 0}]
}

# Pins an ECO can take without cutting a wire: inputs tied, outputs open
proc free_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net ne "NULL" && [tied $net]} {
        lappend inputs [$mterm getName]
      }
    } elseif {$net eq "NULL" || ![has_load $net]} {
      lappend outputs [$mterm getName]
    }
  }
  set pins [concat [lsort $inputs] [lsort $outputs]]
  return [expr {$pins eq "" ? "-" : [join $pins ,]}]
}

proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[dict exists $::clock_pads [plain_name $cell]]} {
      return [dict get $::clock_pads [plain_name $cell]]
    }
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_*    { set input A }
      sg13g2_mux2_*                  { set input A0 }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      default                        { break }
    }
    set net [[$cell findITerm $input] getNet]
  }
  return none
}

set cells [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp $spare_pattern $name -> cluster]} {
    dict lappend cells $cluster $inst
  } elseif {[regexp $revision_pattern $name -> cluster]} {
    dict lappend cells $cluster $inst
  }
}
if {[dict size $cells] == 0} {
  fail "$::env(INPUT_DEF) holds no spare cell"
}

set rule "# [string repeat = 78]"
set lines [list $rule \
  "# [$block getName]_spares.txt" \
  "# Spare cells of [$block getName], written by scripts/spare_list.tcl" \
  $rule \
  "" \
  "# Places are the lower left corners in um, orientations as in DEF. Free pins" \
  "# are inputs tied to a tie cell and outputs left open." \
  "" \
  [format "# %-42s  %-16s %10s %10s  %-6s  %-32s %-9s %s" instance cell x y orient cluster domain "free pins"]]
set count 0
foreach cluster [lsort -dictionary [dict keys $cells]] {
  set domain -
  foreach inst [dict get $cells $cluster] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match sg13g2_df* [[$inst getMaster] getName]]} {
      set domain [clock_domain $inst]
    }
  }
  set by_name [dict create]
  foreach inst [dict get $cells $cluster] {
    dict set by_name [plain_name $inst] $inst
  }
  foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] x y
    lappend lines [format "  %-42s  %-16s %10.*f %10.*f  %-6s  %-32s %-9s %s" $name \
      [[$inst getMaster] getName] $decimals [expr {double($x) / $dbu}] $decimals [expr {double($y) / $dbu}] \
      [dict get $orient_word [$inst getOrient]] $cluster $domain [free_pins $inst]]
    incr count
  }
}

# ------------------------------------------------------------------------------
# View or read-back
# ------------------------------------------------------------------------------

if {!$checking} {
  file mkdir [file dirname $::env(SPARE_LIST)]
  set file [open $::env(SPARE_LIST) w]
  puts $file [join $lines \n]
  close $file
  puts "spare-list: $count spare cells in [dict size $cells] groups written to $::env(SPARE_LIST)"
  exit 0
}

# Cells are compared by instance first, so that a damaged line is named, and
# then the whole text, which holds the banner and the order.
proc by_instance {lines} {
  set result [dict create]
  foreach line $lines {
    if {[regexp {^  (\S+) } $line -> name]} {
      dict set result $name $line
    }
  }
  return $result
}

set file [open $::env(SPARE_LIST)]
set view [split [string trimright [read $file] \n] \n]
close $file
set wanted [by_instance $lines]
set found [by_instance $view]
set differences 0
foreach name [dict keys $wanted] {
  if {![dict exists $found $name]} {
    puts "spare-list: $name is missing from the view"
    incr differences
  } elseif {[dict get $found $name] ne [dict get $wanted $name]} {
    puts "spare-list: $name in the view differs from the layout"
    puts "  view:   [string trim [dict get $found $name]]"
    puts "  layout: [string trim [dict get $wanted $name]]"
    incr differences
  }
}
foreach name [dict keys $found] {
  if {![dict exists $wanted $name]} {
    puts "spare-list: $name in the view is no spare cell of the layout"
    incr differences
  }
}
if {$differences == 0 && $view ne $lines} {
  for {set index 0} {[lindex $view $index] eq [lindex $lines $index]} {incr index} {}
  puts "spare-list: line [expr {$index + 1}] of the view differs from the layout"
  incr differences
}
if {$differences > 0} {
  puts "spare-list: FAIL, the view does not match $::env(INPUT_DEF)"
  exit 1
}
puts "spare-list: the view matches the layout, $count spare cells"
