# ==============================================================================
# dolerite_wrp.modes.toml
# Sign-off modes of releases 1.0 to 2.0
# ==============================================================================

# The core clock runs at the SDC's 10 ns in func and bist, and shift has its own
# clock. The 120 MHz grade has modes of its own, so these stay as released.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
