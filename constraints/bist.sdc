# ==============================================================================
# bist.sdc
# Memory BIST sign-off mode
# ==============================================================================

source [file join [file dirname [info script]] func.sdc]

# ------------------------------------------------------------------------------
# March run
# ------------------------------------------------------------------------------

# The sequencer's enable register hands every macro's BIST port to the March run
# while it is set. Holding it high times the collar, compare and BIST port paths
# as they run, with the macros' BIST arcs selected.
set_case_analysis 1 [get_pins {u_core/u_bist/bist_en$*/Q}]
