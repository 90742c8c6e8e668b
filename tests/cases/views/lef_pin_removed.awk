# ==============================================================================
# lef_pin_removed.awk
# Chip abstract without its FAULT_N pin
# ==============================================================================

/^  PIN FAULT_N$/ {
  skip = 1
}

!skip {
  print
}

/^  END FAULT_N$/ {
  skip = 0
}
