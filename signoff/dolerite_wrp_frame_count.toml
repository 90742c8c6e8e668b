# ==============================================================================
# dolerite_wrp_frame_count.toml
# Sign-off configuration of the frame_count ECO (release 1.1)
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml",
           "signoff/dolerite_wrp.modes.toml", "signoff/dolerite_wrp_frame_count.except.toml"]
name    = "dolerite_wrp-frame_count"
design  = "build/eco/frame_count/design.json"

[files]
synth = "build/eco/frame_count/1_synth.v"
def   = "build/eco/frame_count/6_final.def"
gds   = "build/eco/frame_count/6_final.gds"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_q"]
reason = """The frame toggle flips once per VOUT_VSYNC start, at least two PCLK_IN \
periods apart, and enters u_frame_sync on CORE_CLK."""

# ------------------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------------------

# The ECO starts from the signed-off routed database of 1.0. Its exceptions, the
# removed gates and the added flip-flops, stand in the included except file.
[frozen]
start  = "build/dolerite_wrp/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The old read data cones drive nothing once the read data register takes \
its new cone, so their gates are removed. The new flip-flops of the frame count hang on \
leaves of the clock trees."""

# Bounds from the ECO's own estimate: 355 cells in the copied cones and up to a
# fifth more for repair, the 1.0 cones of the read data register (about 160
# gates), no cell of 1.0 resized or moved, and about 600 nets with new pins
# whose neighbours the router may move too.
[[goal]]
figure = "cells_added"
max    = 430

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1200
