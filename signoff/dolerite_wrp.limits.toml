# ==============================================================================
# dolerite_wrp.limits.toml
# Chip-level sign-off limits of the specification
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"

[decks]
density = true

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name           = "CORE_CLK"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "CORE_CLK"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "PCLK_IN"
modes          = ["func", "bist"]
period_ns      = 30.3
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "SCK"
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------------------
# Ports by interface and mode
# ------------------------------------------------------------------------------

# Video in, against PCLK_IN at the pins
[[timing.port]]
name     = ["VIN_*"]
modes    = ["func", "bist"]
input_ns = [2.0, 11.0]

# Video out, valid 8 ns before and 4 ns after PCLK_OUT at the pins
[[timing.port]]
name      = ["VOUT_*", "PCLK_OUT"]
modes     = ["func", "bist"]
output_ns = [-4.0, 8.0]
load_ff   = 10000.0

# SPI_MISO board load in every mode. The requirements give 10 pF for the video
# outputs only, and every tri-state pad of the kit is characterized to 10 pF,
# which the bond pad's own metal would push past.
[[timing.port]]
name    = ["SPI_MISO"]
load_ff = 8000.0

# SPI, in percent of the SCK period
[[timing.port]]
name       = ["SPI_*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Fault output
[[timing.port]]
name    = ["FAULT_N"]
modes   = ["func", "bist"]
load_ff = 10000.0

# Tester timing in scan, in percent of the shift period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff    = 10000.0

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Worst active line, core cycles per 1000 input pixels
[[goal]]
figure = "bench_max_cycles_per_kpixel"
max    = 3000

# One March run over all nine SRAMs
[[goal]]
figure = "bench_max_bist_cycles"
max    = 24999

# Outline at RTL freeze: 56% utilization of the core outside the SRAMs, with
# the 370 um pad ring on each side, 2,676 um square
[[goal]]
figure = "die_area_um2"
max    = 7161000
