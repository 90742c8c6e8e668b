# ==============================================================================
# netlist_port_renamed.sed
# Netlist whose SCAN_EN port is renamed throughout
# ==============================================================================
s/\bSCAN_EN\b/SCAN_ENABLE/g
