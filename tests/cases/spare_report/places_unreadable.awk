# ==============================================================================
# places_unreadable.awk
# Spare places file with a cell line cut short
# ==============================================================================

# Message: FAIL: line 3 of the places file is not understood

# Line 3 is the flip-flop of the first cluster, below the title and its line.
NR == 3 {
  sub(/ [A-Z0-9]+$/, "")
}

{ print }
