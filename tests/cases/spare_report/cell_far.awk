# ==============================================================================
# cell_far.awk
# Placed DEF with a logic cell inside an accumulator macro
# ==============================================================================

# Message: FAIL: cell u_core/u_norm/drain_count[0]$_DFFE_PN0P_ is beyond 175 um of every cluster

# The middle of bank 0 macro 0, more than 200 um from the channel above it and
# from the spine.
$1 == "-" && $2 == "u_core\\/u_norm\\/drain_count\\[0\\]$_DFFE_PN0P_" && $4 == "+" && $6 == "(" {
  $7 = 762000
  $8 = 538000
  print "    " $0
  next
}

{ print }
