# ==============================================================================
# 4_spare.tcl
# Video and SPI clusters beside their logic, revision ties fixed
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc manhattan {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Grid of the spare step
# ------------------------------------------------------------------------------

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}

# The spare step's list gives each cluster its grid point and cells.
set grid [dict create]
set cells [dict create]
set places_in [open $::env(SPARE_GRID)]
foreach line [split [read $places_in] "\n"] {
  if {[regexp {^cluster (\S+) (\S+) (\S+) (\S+) \S+ \S+$} $line -> cluster kind grid_x grid_y]} {
    dict set grid $cluster [list $kind $grid_x $grid_y]
    set current $cluster
  } elseif {[regexp {^  (\S+) \S+ \S+ \S+ \S+$} $line -> name] && [info exists current]} {
    if {![dict exists $by_name $name]} {
      error "spare $name of the spare step is not in the design"
    }
    dict lappend cells $current [dict get $by_name $name]
  } elseif {[regexp {^revision } $line]} {
    unset -nocomplain current
  }
}
close $places_in
puts "clusters on the grid: [dict size $grid]"

proc cluster_centre {cluster} {
  set xs {}
  set ys {}
  foreach inst [dict get $::cells $cluster] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# ------------------------------------------------------------------------------
# Video and SPI clusters
# ------------------------------------------------------------------------------

proc unit_centre {pattern} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The flip-flop of a video or SPI cluster is clocked by that logic's clock,
# whose place global placement has just found. Such a cluster trades places
# with the CORE_CLK cluster nearest that logic. Both have the same cells, so
# every cell takes the place of its namesake and nothing overlaps.
set beside_patterns {}
foreach {cluster_pattern unit_pattern} $::env(SPARE_BESIDE) {
  lappend beside_patterns $cluster_pattern
}
proc is_core_cluster {cluster} {
  foreach pattern $::beside_patterns {
    if {[string match $pattern $cluster]} {
      return 0
    }
  }
  return 1
}

set taken {}
foreach {cluster_pattern unit_pattern} $::env(SPARE_BESIDE) {
  lassign [unit_centre $unit_pattern] unit_x unit_y
  foreach cluster [lsort -dictionary [dict keys $grid $cluster_pattern]] {
    set best ""
    set best_distance 0
    foreach other [dict keys $grid] {
      if {$other ne $cluster && ![is_core_cluster $other]} {
        continue
      }
      if {[lsearch -exact $taken $other] >= 0} {
        continue
      }
      lassign [cluster_centre $other] x y
      set distance [manhattan $x $y $unit_x $unit_y]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne $cluster} {
      foreach inst [dict get $cells $cluster] partner [dict get $cells $best] {
        $inst setPlacementStatus PLACED
        $partner setPlacementStatus PLACED
        set place [$inst getLocation]
        set orient [$inst getOrient]
        $inst setLocation {*}[$partner getLocation]
        $inst setOrient [$partner getOrient]
        $partner setLocation {*}$place
        $partner setOrient $orient
        $inst setPlacementStatus FIRM
        $partner setPlacementStatus FIRM
      }
      set point [dict get $grid $cluster]
      dict set grid $cluster [dict get $grid $best]
      dict set grid $best $point
    }
    lappend taken $cluster
    puts [format "%s beside %s, centre (%s, %s), %s um from it" $cluster $unit_pattern \
      [microns $unit_x] [microns $unit_y] [microns $best_distance]]
  }
}

# ------------------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------------------

# Global placement puts each bit's driving tie by the read mux. The tie of
# the other value goes right beside it in the same row, and both are fixed,
# clear of blockages, fences and fixed cells.
set keep_out {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]
}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc place_pair {cells x y} {
  upvar #0 rows rows keep_out keep_out site_width site_width core core
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set by_distance [lsort -integer -index 0 [lmap row $rows {
    list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}] $row
  }]]
  foreach candidate [lrange $by_distance 0 20] {
    lassign [lindex $candidate 1] row_x0 row_y0 row_x1 row_y1 orient
    for {set shift 0} {$shift < 100} {incr shift} {
      foreach sign {1 -1} {
        set start [expr {(($x - [$core xMin]) / $site_width + $sign * $shift) * $site_width + [$core xMin]}]
        set box [list $start $row_y0 [expr {$start + $width}] $row_y1]
        if {$start < $row_x0 || $start + $width > $row_x1} {
          continue
        }
        set clear 1
        foreach other $keep_out {
          if {[overlaps $box $other]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set left $start
        foreach inst $cells {
          $inst setOrient $orient
          $inst setLocation $left $row_y0
          $inst setPlacementStatus FIRM
          incr left [[$inst getMaster] getWidth]
        }
        lappend keep_out $box
        return
      }
    }
  }
  error "no free row segment near ([microns $x], [microns $y]) for [plain_name [lindex $cells 0]]"
}

set revision_cells [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} \
  [lmap name [dict keys $by_name $::env(SPARE_REVISION_CELLS)] {dict get $by_name $name}]]
if {[llength $revision_cells] != 16} {
  error "expected 16 revision ties, found [llength $revision_cells]"
}
set moved_most 0
foreach {high low} $revision_cells {
  set driving ""
  foreach inst [list $high $low] pin {L_HI L_LO} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set driving $inst
    }
  }
  if {$driving eq ""} {
    error "neither [plain_name $high] nor [plain_name $low] drives the revision bit"
  }
  lassign [$driving getLocation] x y
  place_pair [list $high $low] $x [expr {$y + [[$driving getMaster] getHeight] / 2}]
  lassign [$high getLocation] new_x new_y
  set moved_most [expr {max($moved_most, [manhattan $x $y $new_x $new_y])}]
}
puts "revision ties fixed in pairs, largest move of a driving tie [microns $moved_most] um"

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

set places [open $::env(SPARE_PLACES) w]
puts $places "# cluster region grid_x grid_y row_x row_y (um), then its cells"
foreach cluster [lsort -dictionary [dict keys $grid]] {
  lassign [dict get $grid $cluster] kind grid_x grid_y
  lassign [[lindex [dict get $cells $cluster] 0] getLocation] row_x row_y
  puts $places "cluster $cluster $kind $grid_x $grid_y [microns $row_x] [microns $row_y]"
  foreach inst [dict get $cells $cluster] {
    lassign [$inst getLocation] x y
    puts $places "  [plain_name $inst] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
  }
}
lassign [unit_centre $::env(SPARE_REVISION_BESIDE)] regs_x regs_y
lassign [[lindex $revision_cells 0] getLocation] row_x row_y
puts $places "revision $::env(SPARE_REVISION_CELLS) beside [microns $regs_x] [microns $regs_y] [microns $row_x] [microns $row_y]"
foreach inst $revision_cells {
  lassign [$inst getLocation] x y
  puts $places "  [plain_name $inst] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
}
close $places

global_connect
write_db $::env(OUTPUT_DB)
