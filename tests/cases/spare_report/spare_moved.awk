# ==============================================================================
# spare_moved.awk
# Placed DEF with one spare XOR2 moved by a site
# ==============================================================================

# Message: FAIL: spare u_core/g_spare_core[3].u_spare/u_xor is moved by (0.48, 0.00) um from its place

# The site is 0.48 um, 480 database units at 1000 per micron.
$1 == "-" && $2 == "u_core\\/g_spare_core\\[3\\].u_spare\\/u_xor" && $5 == "FIXED" && $6 == "(" {
  $7 = $7 + 480
  print "    " $0
  next
}

{ print }
