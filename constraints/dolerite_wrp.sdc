# ==============================================================================
# dolerite_wrp.sdc
# Functional clocks and interfaces of the chip
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# CORE_PERIOD sets the core clock of a faster grade. Releases 1.0 to 2.0 leave
# it unset and run at 10 ns.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 10.0
}
set pclk_period 30.3
set sck_period  100.0

create_clock -name CORE_CLK -period $core_period [get_ports CORE_CLK]
create_clock -name PCLK_IN  -period $pclk_period [get_ports PCLK_IN]
create_clock -name SCK      -period $sck_period  [get_ports SCK]

# The panel samples on PCLK_OUT, which is PCLK_IN inverted in the core and
# forwarded through its own output pad. Output data counts from that pin.
create_generated_clock -name PCLK_OUT -source [get_ports PCLK_IN] -divide_by 1 -invert \
  [get_ports PCLK_OUT]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------

# TEST_MODE is tied low in use. Holding it gives the PCLK_IN and SCK trees their
# own clocks at u_pclk_mux and u_sck_mux and puts the reset synchronizers in circuit.
set_case_analysis 0 [get_ports TEST_MODE]

# ------------------------------------------------------------------------------
# PCLK_IN: video in
# ------------------------------------------------------------------------------

set video_inputs [get_ports {VIN_HSYNC VIN_VSYNC VIN_DE VIN_RGB[*]}]

set_input_delay -clock PCLK_IN -max 11.0 $video_inputs
set_input_delay -clock PCLK_IN -min  2.0 $video_inputs

# ------------------------------------------------------------------------------
# PCLK_OUT: video out
# ------------------------------------------------------------------------------

# Data leaves on PCLK_IN rising and is captured on the next PCLK_OUT rising edge,
# half a period later, so no multicycle is needed.
set video_outputs [get_ports {VOUT_HSYNC VOUT_VSYNC VOUT_DE VOUT_RGB[*]}]

set_output_delay -clock PCLK_OUT -max  8.0 $video_outputs
set_output_delay -clock PCLK_OUT -min -4.0 $video_outputs

# ------------------------------------------------------------------------------
# SCK: SPI port
# ------------------------------------------------------------------------------

# SPI_CS_N also releases the framing logic, so its recovery to the first SCK edge
# is held to the same budget. MISO is launched on SCK rising.
set spi_delay [expr {0.45 * $sck_period}]

set_input_delay  -clock SCK -max $spi_delay [get_ports {SPI_CS_N SPI_MOSI}]
set_input_delay  -clock SCK -min 0.0        [get_ports {SPI_CS_N SPI_MOSI}]
set_output_delay -clock SCK -max $spi_delay [get_ports SPI_MISO]
set_output_delay -clock SCK -min 0.0        [get_ports SPI_MISO]

# ------------------------------------------------------------------------------
# CORE_CLK: scan enable
# ------------------------------------------------------------------------------

# SCAN_EN is left free in the layout and timed at 20% of the core period, so that
# its buffer tree is built and the scan paths get hold repair. The sign-off modes
# hold it low or give it the tester budget.
set scan_enable_delay [expr {0.2 * $core_period}]

set_input_delay -clock CORE_CLK -max $scan_enable_delay [get_ports SCAN_EN]
set_input_delay -clock CORE_CLK -min 0.0                [get_ports SCAN_EN]

# ------------------------------------------------------------------------------
# Asynchronous control
# ------------------------------------------------------------------------------

set async_bound $core_period

# RST_N comes from the board with no clock. Its paths to the synchronizers and
# the SCK registers are bounded to one core period. The removal check is dropped
# because RST_N releases only synchronizers and the SCK request registers, which
# keep their reset value until the frame logic counts an edge. The frame logic
# stays held after RST_N until the core has seen SPI_CS_N high, so only a
# SPI_CS_N fall releases it.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# FAULT_N is a level that the board reads without a clock. The path from its
# register is bounded to one core period and has no hold check.
set_max_delay $async_bound -ignore_clock_latency -to [get_ports FAULT_N]
set_false_path -hold -to [get_ports FAULT_N]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# CORE_CLK, PCLK_IN and SCK are asynchronous. Every path between them ends at a
# synchronizer or at data that a synchronized flag qualifies. The bound of one core
# period keeps the skew of a Gray pointer under one destination cycle, and the hold
# check is dropped because the capture is never in a fixed phase.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks PCLK_IN]  -to [get_clocks CORE_CLK]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks SCK]      -to [get_clocks CORE_CLK]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks SCK]
set_false_path -hold -from [get_clocks PCLK_IN]  -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]
set_false_path -hold -from [get_clocks SCK]      -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks SCK]
