# ==============================================================================
# 2_floorplan.tcl
# Die, pad ring, macros and keep-outs
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------------------
# Die, rows and tracks
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)

# Signal tracks follow the cell grid (0.48 um across, 0.42 um up) on every
# routing layer, because the kit's own pitches miss the pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The rules come ahead of the pad ring, so that the ring joined by abutment takes
# the core and I/O supply nets.
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

# The pad LEF has no corner site, so one of the corner cell's size is made here.
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site pad_corner_site -offset $::env(IO_OFFSET)

place_pads -row IO_WEST  $::env(IO_WEST_PINS)
place_pads -row IO_NORTH $::env(IO_NORTH_PINS)
place_pads -row IO_EAST  $::env(IO_EAST_PINS)
place_pads -row IO_SOUTH $::env(IO_SOUTH_PINS)

place_corners sg13g2_Corner

foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
global_connect

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset $::env(IO_BONDPAD_OFFSET) u_pad_*
remove_io_rows

# Each signal port is pinned on Metal5 where its pad meets the bond pad, in place
# of the TopMetal2 pin that the bond pad gives it, because only supplies may use
# the top metals.
set block [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pad_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq ""} {
    error "port [$bterm getName] reaches no pad"
  }
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $metal5} {
        continue
      }
      set rect [odb::Rect pin_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [[$pad_pin getInst] getTransform] apply $rect
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# Every pad instance of the netlist must stand in exactly one side's list.
set listed [concat $::env(IO_WEST_PINS) $::env(IO_NORTH_PINS) $::env(IO_EAST_PINS) $::env(IO_SOUTH_PINS)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]] && [lsearch -exact $listed [$inst getName]] < 0} {
    error "pad [$inst getName] is in no side's list"
  }
}
foreach name $listed {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    error "pad $name is missing or not placed"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Positions are worked out in database units, so that they stay exact on the
# manufacturing grid.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set bank_macros [get_cells $::env(BANK_MACROS)]
if {[llength $bank_macros] != 8} {
  error "expected 8 accumulator macros, found [llength $bank_macros]"
}
set bank_master [[$block findInst [get_full_name [lindex $bank_macros 0]]] getMaster]
set bank_width  [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# The two channels share what the core height leaves after four macro heights,
# the gap between the middle macros and the north band.
set back_gap [expr {round($::env(MACRO_BACK_GAP) * $dbu)}]
set north_band [expr {round($::env(NORTH_BAND_HEIGHT) * $dbu)}]
set core_height [$core dy]
set channel [expr {($core_height - 4 * $bank_height - $back_gap - $north_band) / 2}]
if {$channel < 100 * $dbu} {
  error "channel height of [microns $channel] um leaves no room for the bank slices"
}
set south_ram0 [$core yMin]
set south_ram1 [expr {$south_ram0 + $bank_height + $channel}]
set north_ram0 [expr {$south_ram1 + $bank_height + $back_gap}]
set north_ram1 [expr {$north_ram0 + $bank_height + $channel}]
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $bank_width}]

foreach cell $bank_macros {
  set name [get_full_name $cell]
  if {![regexp {u_bank([0-3])/u_ram([01])/} $name -> bank ram]} {
    error "accumulator macro $name does not name its bank and half"
  }
  set x [expr {$bank % 2 == 0 ? $west_x : $east_x}]
  if {$bank < 2} {
    set y [expr {$ram == 0 ? $south_ram0 : $south_ram1}]
  } else {
    set y [expr {$ram == 0 ? $north_ram0 : $north_ram1}]
  }
  set orient [expr {$ram == 0 ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
    -orientation $orient -exact
}

set mesh_macro [get_cells $::env(MESH_MACRO)]
if {[llength $mesh_macro] != 1} {
  error "expected one mesh macro, found [llength $mesh_macro]"
}
set mesh_master [[$block findInst [get_full_name $mesh_macro]] getMaster]
set mesh_x [expr {[$core xMin] + ([$core dx] - [$mesh_master getWidth]) / 2 / $site_width * $site_width}]
set mesh_y [expr {[$core yMax] - [$mesh_master getHeight]}]
place_macro -macro_name [get_full_name $mesh_macro] -location [list [microns $mesh_x] [microns $mesh_y]] \
  -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The backs of the middle macros face each other with no pins between them.
foreach x [list $west_x $east_x] {
  create_blockage -region [list [microns $x] [microns [expr {$south_ram1 + $bank_height}]] \
    [microns [expr {$x + $bank_width}]] [microns $north_ram0]]
}

# The strip between the mesh macro's pin edge and the bank macros below carries
# the wires between the two halves of the north band, the spine and the mesh
# pins, so cells there are held to a partial density.
set band_bottom [expr {$north_ram1 + $bank_height}]
create_blockage -region [list [microns $mesh_x] [microns $band_bottom] \
  [microns [expr {$mesh_x + [$mesh_master getWidth]}]] [microns $mesh_y]] \
  -max_density $::env(MESH_STRIP_DENSITY)

# ------------------------------------------------------------------------------
# SPI port
# ------------------------------------------------------------------------------

# The SCK registers and the SCK mux stand in a fence at the south end of the
# spine, on its west side, which is the nearest core area to the SPI pads. SCK,
# the SPI data and SPI_MISO then stay short, and only the request and read data
# crossings run to the register file, which synchronizes them on CORE_CLK.
lassign $::env(SPI_REGION_SIZE) spi_width spi_height
set spi_x0 [expr {($west_x + $bank_width + round($halo_x * $dbu) + $site_width - 1) / $site_width * $site_width}]
set spi_y0 [$core yMin]
set spi_x1 [expr {$spi_x0 + round($spi_width * $dbu)}]
set spi_y1 [expr {$spi_y0 + round($spi_height * $dbu)}]

set spi_region [odb::dbRegion_create $block spi_port]
$spi_region setRegionType EXCLUSIVE
odb::dbBox_create $spi_region $spi_x0 $spi_y0 $spi_x1 $spi_y1
set spi_group [odb::dbGroup_create $spi_region spi_port]
set spi_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_core/u_spi/*} $name] || [string match {u_core/u_sck_mux/*} $name]} {
    $spi_group addInst $inst
    set master [$inst getMaster]
    set spi_area [expr {$spi_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# SPI_MISO is enabled by SPI_CS_N through one inverter, on a path that keeps
# only what the two port delays leave of the SCK period. The inverter also
# starts the SCK logic's hold paths, whose delay cells would land on the enable.
# The enable gets an inverter of its own in the fence, and both of its nets are
# kept from repair.
set miso_pad [$block findInst u_pad_SPI_MISO]
set enable_pin [$miso_pad findITerm c2p_en]
set shared_inverter [[[$enable_pin getNet] getFirstOutput] getInst]
set select_net [[[$block findInst u_pad_SPI_CS_N] findITerm p2c] getNet]
if {![string match "sg13g2_inv_*" [[$shared_inverter getMaster] getName]]
    || [[$shared_inverter findITerm A] getNet] ne $select_net} {
  error "the SPI_MISO enable is not SPI_CS_N through one inverter"
}
set enable_inverter [odb::dbInst_create $block [$shared_inverter getMaster] spi_miso_enable_inv]
set enable_net [odb::dbNet_create $block spi_miso_enable]
[$enable_inverter findITerm A] connect $select_net
[$enable_inverter findITerm Y] connect $enable_net
$enable_pin disconnect
$enable_pin connect $enable_net
foreach object [list $enable_inverter $enable_net $select_net] {
  $object setDoNotTouch 1
}
$spi_group addInst $enable_inverter
set master [$enable_inverter getMaster]
set spi_area [expr {$spi_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

set spi_density [expr {$spi_area / ($spi_width * $spi_height)}]
if {[llength [$spi_group getInsts]] == 0 || $spi_density > 0.6} {
  error [format "SPI fence holds %d cells at %.0f%% of its area" [llength [$spi_group getInsts]] [expr {100 * $spi_density}]]
}
puts [format "SPI fence at (%s, %s) um, %s x %s um, %d cells at %.0f%%" [microns $spi_x0] [microns $spi_y0] \
  $spi_width $spi_height [llength [$spi_group getInsts]] [expr {100 * $spi_density}]]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_macros

puts "core [microns [$core dx]] x [microns $core_height] um, channel [microns $channel] um,\
 north band [microns [expr {[$core yMax] - $north_ram1 - $bank_height}]] um,\
 spine [microns [expr {$east_x - $west_x - $bank_width}]] um"
# Core side that the netlist's own cell area would need at 56%, before scan,
# clock tree and repair add to it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "CORE*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist cell area %.0f um2, macro area %.0f um2, core side at 56%% %.1f um" \
  $cell_area $macro_area [expr {sqrt($cell_area / 0.56 + $macro_area)}]]
report_design_area

write_db $::env(OUTPUT_DB)
