# ==============================================================================
# spare_list_moved.awk
# Spare list view with one x coordinate moved
# ==============================================================================

# Message: spare-list: u_core/g_spare_core[3].u_spare/u_xor in the view differs from the layout

# The field is rewritten in place at its own width, so the columns stay as
# they are.
$1 == "u_core/g_spare_core[3].u_spare/u_xor" {
  old = $3
  new = sprintf("%.3f", old + 0.48)
  start = index($0, " " old " ")
  $0 = substr($0, 1, start) sprintf("%" length(old) "s", new) substr($0, start + length(old) + 1)
}

{ print }
