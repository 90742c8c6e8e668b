# ==============================================================================
# dolerite_wrp_sync_inv.common.toml
# Sign-off settings shared by the configurations of release 2.3
# ==============================================================================

design = "build/sync_inv/design.json"

[vars]
build = "build/sync_inv"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.sync_inv_q"]
reason = """SYNC_INV is a level that the host writes while WARP_EN is 0, before the \
panel is enabled, and enters u_sync_inv on PCLK_IN. A change reaches the sync pins \
within 3 PCLK_IN cycles."""

[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["u_core.u_rst_core.stage2_q"]
to     = ["u_core.u_sync_inv.*"]
reason = """Both stages of u_sync_inv take rst_core_n, the CORE_CLK reset from RST_N \
alone, so that SOFT_RESET leaves them. It is asserted at once, and its release is not \
synchronous to PCLK_IN. That is safe because SYNC_INV and both stages are 0 when the \
reset is released, and SYNC_INV changes only on a CTRL write, which comes later."""

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare module holds kit cells alone, so coverage finds no line or branch
# in it. The revision module's choice of tie is fixed by its parameter.
[[coverage.exclude]]
module = "metal_revision"
reason = "Tie cells that give the REVISION field, constant by design until a metal ECO changes them"

# ------------------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------------------

# The check holds the layers that it lists to the start. The stage's report
# names Metal1 to Metal5 and Via1 to Via4 as changed, so the two top metals
# and their vias are the layers held.
[frozen]
start  = "build/spare/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """A metal-only ECO keeps every cell of 2.2 in its place, fill cells too. The \
router lays the short new nets on Metal2 and Metal3, and the long ones (SYNC_INV from \
the register file to the video output clusters, 430 um, the rst_core_n branch to the \
two stages and the XOR outputs to the pads) on Metal4 and Metal5, as its layer \
assignment puts every long wire of the chip. Runs held to Metal3 left the routes as \
they were or 100,829 violations. Metal1 to Metal5 and Via1 to Via4 may change. The two \
top metals and their vias carry power alone and stay as in 2.2."""

# No cell is added, removed, moved or resized. The estimate was written before
# the first run: the ECO file makes 10 nets and touches 33 more, of which 7
# spare outputs have no wire before or after, which leaves 36 nets to route
# again. The rehearsal moved 3 neighbouring nets for 8 rerouted ones, so 14
# neighbours are allowed here.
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
max    = 50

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
