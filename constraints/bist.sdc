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
# The register is found as the driver of its RTL net, bist_en, since synthesis
# renames the flip-flop.
set bist_enable_net [get_nets u_core/u_bist/bist_en]
set_case_analysis 1 [get_pins -of_objects $bist_enable_net -filter "direction == output"]
