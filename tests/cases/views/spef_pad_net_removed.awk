# ==============================================================================
# spef_pad_net_removed.awk
# Parasitics without the net from the VIN_DE pad
# ==============================================================================

/^\*NAME_MAP/ {
  in_map = 1
}

in_map && $2 == "u_pad_VIN_DE" {
  pad = $1
}

/^\*D_NET / {
  in_map = 0
  in_net = 1
  drop = 0
  held = ""
}

in_net {
  held = held $0 "\n"
  if ($1 == "*I" && $2 == pad ":p2c") {
    drop = 1
  }
  if ($1 == "*END") {
    if (!drop) {
      printf "%s", held
    }
    in_net = 0
  }
  next
}

{
  print
}
