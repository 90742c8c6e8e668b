#!/usr/bin/env python3
# ==============================================================================
# scan_enable_inverted.py
# Placed DEF with one spare flop's scan enable through an inverter
# ==============================================================================

# Message: FAIL: scan enable of u_core/g_spare_core[5].u_spare/u_flop arrives inverted

"""scan_enable_inverted.py INPUT OUTPUT

The INV of cluster 5 leaves its tie and takes the scan enable net of the
cluster's flop, and the flop's SCE moves to a new net on the INV's output,
so that scan enable reaches the flop inverted.
"""

import re
import sys

CLUSTER = r"u_core\/g_spare_core\[5\].u_spare\/"
FLOP_SCE = f"( {CLUSTER}u_flop SCE )"
INV_A = f"( {CLUSTER}u_inv A )"
INV_Y = f"( {CLUSTER}u_inv Y )"
NEW_NET = r"u_core\/g_spare_core\[5\].u_spare\/scan_enable_inverted"

source, target = sys.argv[1:3]
text = open(source).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit("scan_enable_inverted.py: no NETS section")

nets = re.split(r"(?m)(?=^    - )", text[start:end])
moved = 0
for index, net in enumerate(nets):
    if INV_Y in net:
        net = net.replace(" " + INV_Y, "", 1)
    if INV_A in net:
        net = net.replace(" " + INV_A, "", 1)
    if FLOP_SCE in net:
        net = net.replace(FLOP_SCE, INV_A, 1)
        moved += 1
    nets[index] = net
if moved != 1:
    sys.exit("scan_enable_inverted.py: the flop's SCE is on no net")

head = nets[0]
count = re.match(r"\nNETS (\d+) ;", head)
if not count:
    sys.exit("scan_enable_inverted.py: no net count")
nets[0] = head.replace(count.group(0), f"\nNETS {int(count.group(1)) + 1} ;", 1)
nets.append(f"    - {NEW_NET} {INV_Y} {FLOP_SCE} + USE SIGNAL ;\n")
open(target, "w").write(text[:start] + "".join(nets) + text[end:])
