# ==============================================================================
# func.sdc
# Functional sign-off mode
# ==============================================================================

source [file join [file dirname [info script]] dolerite_wrp.sdc]

# ------------------------------------------------------------------------------
# Scan off
# ------------------------------------------------------------------------------

# SCAN_EN is tied low in use. Holding it keeps the scan hops between flip-flops
# of different clocks out of the crossing and timing analysis of this mode.
set_case_analysis 0 [get_ports SCAN_EN]
