#!/usr/bin/env python3
# ==============================================================================
# tie_overloaded.py
# Placed DEF with two more inputs on one spare tie
# ==============================================================================

# Message: FAIL: tie u_core/g_spare_core[30].u_spare/u_tie_low_a drives 12 inputs, above 8

"""tie_overloaded.py INPUT OUTPUT

Every load of u_tie_low_b in cluster 30 (XOR2, AOI21 and INV, six inputs)
leaves its net and joins that of u_tie_low_a, which has six loads already.
They stay tied low, so only the tie load is wrong.
"""

import re
import sys

CLUSTER = r"u_core\/g_spare_core\[30\].u_spare\/"
MOVED = [f"( {CLUSTER}u_xor A )", f"( {CLUSTER}u_xor B )", f"( {CLUSTER}u_aoi A1 )",
         f"( {CLUSTER}u_aoi A2 )", f"( {CLUSTER}u_aoi B1 )", f"( {CLUSTER}u_inv A )"]
SOURCE = f"( {CLUSTER}u_tie_low_b L_LO )"
TARGET = f"( {CLUSTER}u_tie_low_a L_LO )"

source, target = sys.argv[1:3]
text = open(source).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit("tie_overloaded.py: no NETS section")

# Each net starts on a line of its own that begins with "    - NAME".
nets = re.split(r"(?m)(?=^    - )", text[start:end])
found = 0
for index, net in enumerate(nets):
    if SOURCE in net:
        for pin in MOVED:
            if pin not in net:
                sys.exit(f"tie_overloaded.py: {pin} is not on the net of u_tie_low_b")
            net = net.replace(" " + pin, "", 1)
        nets[index] = net
        found += 1
    elif TARGET in net:
        nets[index] = net.replace(TARGET, TARGET + " " + " ".join(MOVED), 1)
        found += 1
if found != 2:
    sys.exit("tie_overloaded.py: the nets of both ties were not found")

open(target, "w").write(text[:start] + "".join(nets) + text[end:])
