# ==============================================================================
# dolerite_wrp_metal_rehearsal.toml
# Sign-off configuration of the metal-only rehearsal on 2.2
# ==============================================================================

include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.spi_reset.toml",
           "signoff/dolerite_wrp.common.toml"]
name    = "dolerite_wrp-metal_rehearsal"
design  = "build/rehearsal/design.json"

[vars]
build = "build/rehearsal"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The 120 MHz modes of release 2.2: CORE_CLK at 8.333 ns in func and bist,
# and shift with its own 50 ns clock
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_q"]
reason = """The frame toggle flips once per VOUT_VSYNC start, at least two PCLK_IN \
periods apart, and enters u_frame_sync on CORE_CLK."""

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "metal_revision"
reason = "Tie cells that give the REVISION field, constant by design until a metal ECO changes them"

# ------------------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------------------

# The check holds the layers that it lists to the start. The rehearsal's
# wires change on Metal1 to Metal3 and Via1 and Via2 alone (the stage's
# report), so those are the layers that may change and are left out.
[frozen]
start  = "build/spare/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """A metal-only ECO keeps every cell of 2.2 in its place, fill cells too. \
Each bit of REVISION swaps the nets of its two ties, so the net that the read mux \
takes is routed again from the other tie. The router lays those wires on Metal1 to \
Metal3 and moves two vias and a wire of three neighbouring nets there to make room, \
so Metal1 to Metal3 and Via1 and Via2 may change. Via3 and every layer above stay as \
in 2.2, and the two top metals carry power alone."""

# No cell is added, removed, moved or resized. The stage's own estimate is the
# 16 nets that the ECO file names, of which the 8 nets with a load have wires.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The 120 MHz grade
[[goal]]
figure = "period_ns"
max    = 8.333

# Die of release 2.0, which 2.2 keeps
[[goal]]
figure = "die_area_um2"
max    = 7123561
