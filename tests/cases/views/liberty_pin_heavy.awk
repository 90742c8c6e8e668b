# ==============================================================================
# liberty_pin_heavy.awk
# Timing model whose VIN_DE input carries 1.8 pF
# ==============================================================================

/pin\("VIN_DE"\)/ {
  in_pin = 1
}

in_pin && /^ *(rise_|fall_)?capacitance : / {
  sub(/: [0-9.]+;/, ": 1.8000;")
}

in_pin && /^ *(rise|fall)_capacitance_range / {
  sub(/\(.*\)/, "(1.8000, 1.8000)")
}

in_pin && /^    \}/ {
  in_pin = 0
}

{
  print
}
