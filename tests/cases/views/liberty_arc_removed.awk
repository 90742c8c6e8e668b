# ==============================================================================
# liberty_arc_removed.awk
# Timing model without its PCLK_IN to PCLK_OUT arcs
# ==============================================================================

# Every timing group of pin PCLK_OUT that is related to PCLK_IN is dropped.
/pin\("PCLK_OUT"\)/ {
  in_pin = 1
}

in_pin && /timing\(\)/ && depth == 0 {
  depth = 1
  group = $0 "\n"
  next
}

depth > 0 {
  group = group $0 "\n"
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    if (group !~ /related_pin : "PCLK_IN"/) {
      printf "%s", group
    }
    group = ""
  }
  next
}

in_pin && /^    \}/ {
  in_pin = 0
}

{
  print
}
