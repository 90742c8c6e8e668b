# ==============================================================================
# outline_too_small.awk
# Routed DEF with its top 10 rows of core removed
# ==============================================================================

# Read the DEF twice: the first pass finds the row heights, the second drops
# every row in the top 10, which takes about 5% from the core outside the
# macros while every cell stays.
FNR == NR {
  if ($1 == "ROW" && !($5 in seen)) {
    seen[$5] = 1
    heights[++count] = $5 + 0
  }
  next
}

FNR == 1 {
  if (count < 10) {
    print "outline_too_small.awk: fewer than 10 rows" > "/dev/stderr"
    exit 1
  }
  for (i = 2; i <= count; i++) {
    value = heights[i]
    for (j = i - 1; j >= 1 && heights[j] < value; j--) {
      heights[j + 1] = heights[j]
    }
    heights[j + 1] = value
  }
  limit = heights[10]
}

$1 == "ROW" && $5 + 0 >= limit + 0 {
  next
}

{
  print
}
