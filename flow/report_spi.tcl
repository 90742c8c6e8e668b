# ==============================================================================
# report_spi.tcl
# SCK insertion delay and SPI port slack in every scene
# ==============================================================================

source $::env(FLOW_DIR)/load_corners.tcl

regsub {\.odb$} $::env(INPUT_DB) .spef spef
read_spef $spef

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# The capture clock delay of the hold check at each SPI register's data pin,
# from the SCK pad in func and bist and from the CORE_CLK pad in shift.
# Registers whose data comes only across a clock domain have no such check.
set spi_data_pins [get_pins -of_objects [get_cells u_core/u_spi/*] -filter "lib_pin_name == D"]
if {[llength $spi_data_pins] == 0} {
  error "no register data pins found in u_core/u_spi"
}

proc slack_text {ends} {
  if {[llength $ends] == 0} {
    return "   none"
  }
  return [format "%7.3f" [expr {1e9 * [[lindex $ends 0] slack]}]]
}

foreach scene $::timing_scenes {
  set delays {}
  foreach pin $spi_data_pins {
    set ends [find_timing_paths -to $pin -path_delay min -corner $scene]
    if {[llength $ends] > 0 && [[lindex $ends 0] target_clk_delay] > 0} {
      lappend delays [expr {1e9 * [[lindex $ends 0] target_clk_delay]}]
    }
  }
  if {[llength $delays] == 0} {
    error "no SPI register has a hold check in $scene"
  }
  set delays [lsort -real $delays]
  set earliest [lindex $delays 0]
  set latest [lindex $delays end]
  set line [format "%-10s insertion %6.3f to %6.3f ns at %3d registers" $scene $earliest $latest [llength $delays]]

  foreach port {SPI_CS_N SPI_MOSI} {
    append line [format "  %s setup %s hold %s" $port \
      [slack_text [find_timing_paths -from [get_ports $port] -path_delay max -corner $scene]] \
      [slack_text [find_timing_paths -from [get_ports $port] -path_delay min -corner $scene]]]
  }
  append line [format "  SPI_MISO setup %s hold %s" \
    [slack_text [find_timing_paths -to [get_ports SPI_MISO] -path_delay max -corner $scene]] \
    [slack_text [find_timing_paths -to [get_ports SPI_MISO] -path_delay min -corner $scene]]]
  puts $line
}

# The enable path from SPI_CS_N to SPI_MISO, port to port
report_checks -from [get_ports SPI_CS_N] -to [get_ports SPI_MISO] -path_delay max \
  -corner [lindex $::timing_scenes 0] -fields {cap slew}
