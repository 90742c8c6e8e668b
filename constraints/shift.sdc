# ==============================================================================
# shift.sdc
# Scan shift and capture sign-off mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set test_period 50.0

create_clock -name CORE_CLK -period $test_period [get_ports CORE_CLK]

# PCLK_OUT carries the inverted test clock while TEST_MODE is high. It stays a
# forwarded clock and needs no strobe of its own.
create_generated_clock -name PCLK_OUT -source [get_ports CORE_CLK] -divide_by 1 -invert \
  [get_ports PCLK_OUT]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# TEST_MODE high moves every flip-flop onto CORE_CLK through u_pclk_mux and
# u_sck_mux, bypasses the reset synchronizers and opens the clock gates. SCAN_EN
# stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports TEST_MODE]

# ------------------------------------------------------------------------------
# CORE_CLK: tester timing
# ------------------------------------------------------------------------------

# Every data port moves at 20% of the shift period. PCLK_IN and SCK are
# deselected at the clock muxes and get no delay.
set tester_delay [expr {0.2 * $test_period}]
set tester_inputs  [get_ports {VIN_* SPI_CS_N SPI_MOSI SCAN_EN}]
set tester_outputs [get_ports {VOUT_* SPI_MISO FAULT_N}]

set_input_delay  -clock CORE_CLK -max $tester_delay $tester_inputs
set_input_delay  -clock CORE_CLK -min 0.0           $tester_inputs
set_output_delay -clock CORE_CLK -max $tester_delay $tester_outputs
set_output_delay -clock CORE_CLK -min 0.0           $tester_outputs

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# With the synchronizers bypassed RST_N resets every flip-flop directly. It stays
# asynchronous in test and is held high while the chains shift, so its paths are
# bounded to one fifth of the shift period and the removal check is dropped.
set_max_delay $tester_delay -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]
