#!/usr/bin/env python3
# ==============================================================================
# damage.py
# Copy of a GDS or DEF with its dates, a shape or a component changed
# ==============================================================================

"""damage.py dates|shape|def INPUT OUTPUT

dates: every library and structure date moved one year on, which the digest
must ignore. shape: the first coordinate of the last XY record moved by one
database unit, which the digest must see. def: the first placed component of
a DEF moved by one database unit in x, which the digest must see.
"""

import re
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
XY = 0x1003

kind, source, target = sys.argv[1:4]
data = bytearray(open(source, "rb").read())

if kind == "def":
    text = data.decode()
    components = text.find("\nCOMPONENTS ")
    placed = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) ").search(text, max(components, 0))
    if components < 0 or placed is None:
        sys.exit("damage.py: no placed component")
    moved = f"+ {placed.group(1)} ( {int(placed.group(2)) + 1} "
    open(target, "w").write(text[:placed.start()] + moved + text[placed.end():])
    sys.exit(0)

offset = 0
last_xy = None
dates = 0
while offset + 4 <= len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    record = int.from_bytes(data[offset + 2:offset + 4], "big")
    if length < 4:
        break
    if record in (BGNLIB, BGNSTR):
        for field in range(offset + 4, offset + length, 12):
            year = int.from_bytes(data[field:field + 2], "big")
            data[field:field + 2] = (year + 1).to_bytes(2, "big")
        dates += 1
    elif record == XY:
        last_xy = offset
    offset += length

if kind == "dates":
    if dates == 0:
        sys.exit("damage.py: no header dates")
elif kind == "shape":
    if last_xy is None:
        sys.exit("damage.py: no XY record")
    field = last_xy + 4
    value = int.from_bytes(data[field:field + 4], "big", signed=True) + 1
    data[field:field + 4] = value.to_bytes(4, "big", signed=True)
else:
    sys.exit(f"damage.py: unknown change {kind}")
open(target, "wb").write(data)
