# ==============================================================================
# spare_removed.sed
# Placed DEF without one NAND2 of a spine cluster
# ==============================================================================

# Message: FAIL: spare u_core/g_spare_core[12].u_spare/u_nand is missing

/^    - u_core\\\/g_spare_core\\\[12\\\]\.u_spare\\\/u_nand /d
s/ ( u_core\\\/g_spare_core\\\[12\\\]\.u_spare\\\/u_nand [A-Z0-9_]* )//g
