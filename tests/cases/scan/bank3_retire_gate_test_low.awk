# ==============================================================================
# bank3_retire_gate_test_low.awk
# Netlist copy with bank 3's retire gate test enable tied low
# ==============================================================================

/\\u_core\/u_bank3\/u_retire_gate\/u_cell / {
  inside = 1
}

inside && /\.SCE\(/ {
  sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
  inside = 0
  found = 1
}

{
  print
}

END {
  if (!found) {
    print "bank 3 retire gate not found" > "/dev/stderr"
    exit 1
  }
}
