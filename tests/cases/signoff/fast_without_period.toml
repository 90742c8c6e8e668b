# ==============================================================================
# fast_without_period.toml
# Release 2.1 timed without its core period, a case that must fail
# ==============================================================================

# The configuration of 2.1 with the released modes in place of its own, so
# that CORE_PERIOD is unset and the SDC falls back to 10 ns. The period goal
# of 2.1 must then fail.
include = ["signoff/dolerite_wrp.limits.toml", "signoff/dolerite_wrp.common.toml",
           "signoff/dolerite_wrp.modes.toml"]
name    = "dolerite_wrp-fast-without-period"
design  = "build/fast/design.json"

[vars]
build = "build/fast"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_q"]
reason = "The frame toggle of release 1.1, as in the configuration of 2.1"

[[goal]]
figure = "period_ns"
max    = 8.333
