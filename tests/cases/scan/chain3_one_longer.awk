# ==============================================================================
# chain3_one_longer.awk
# Chain report with chain 3 one flop too long
# ==============================================================================

# The length of chain 3 is raised by one and a flop name is added to its list,
# so the report stays consistent and only the shift can find the error.
$1 == "chain" && $2 == 3 {
  $4 = $4 + 1
  print
  print "  extra_flop_of_the_bad_case"
  next
}

{ print }
