# ==============================================================================
# check_views_gds.py
# Hand-off GDS read back against the chip abstract
# ==============================================================================

import re
import sys

import pya

# ------------------------------------------------------------------------------
# Targets of the kit and the specification
# ------------------------------------------------------------------------------

# Layer numbers of the kit's layer map
EDGE_SEAL = (39, 0)
FILL_LAYERS = {
    "Activ": (1, 22),
    "GatPoly": (5, 22),
    "Metal1": (8, 22),
    "Metal2": (10, 22),
    "Metal3": (30, 22),
    "Metal4": (50, 22),
    "Metal5": (67, 22),
    "TopMetal1": (126, 22),
    "TopMetal2": (134, 22),
}

# The seal ring lies in the band that the pad ring leaves at the die edge.
SEAL_BAND = 70.0

# A signal's label must lie on or beside its bond pad.
LABEL_REACH = 5.0

failures = 0


def fail(message):
    global failures
    print(f"FAIL: {message}")
    failures += 1


def passed(message):
    print(f"pass: {message}")


def verdict():
    if failures:
        print(f"check_views_gds: {failures} failures")
        sys.exit(1)
    print("check_views_gds: all passed")
    sys.exit(0)


# ------------------------------------------------------------------------------
# Signal pins of the abstract
# ------------------------------------------------------------------------------

pins = {}
with open(lef) as file:
    for block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", file.read(), re.M | re.S):
        name, body = block
        rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
        if "USE SIGNAL" in body and rect:
            pins[name] = pya.DBox(*(float(value) for value in rect.groups()))
if not pins:
    fail(f"no signal pins read from {lef}")
    verdict()

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"the GDS cannot be read: {error}")
    verdict()

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top_name:
    fail(f"top cells {[cell.name for cell in tops]}, expected only {top_name}")
    verdict()
top = tops[0]
passed(f"one top cell {top.name}, {layout.cells()} cells")

side = float(die)
die_box = pya.DBox(0, 0, side, side)
bbox = top.dbbox()
if not bbox.contains(die_box.p1) or not bbox.contains(die_box.p2):
    fail(f"bounding box {bbox} does not cover the die {die_box}")
else:
    passed(f"bounding box {bbox} covers the {side:g} um die")

seal_layer = layout.find_layer(*EDGE_SEAL)
seal = top.dbbox_per_layer(seal_layer) if seal_layer is not None else pya.DBox()
inner = die_box.enlarged(-SEAL_BAND, -SEAL_BAND)
if seal.empty() or not die_box.contains(seal.p1) or not die_box.contains(seal.p2) \
        or seal.left > inner.left or seal.bottom > inner.bottom \
        or seal.right < inner.right or seal.top < inner.top:
    fail(f"no seal ring within {SEAL_BAND:g} um of the die edge (EdgeSeal box {seal})")
else:
    passed(f"seal ring from {seal.left:g} to {seal.right:g} um")

# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

labels = {}
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(pya.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append(shape.dtext.position())

missing = sorted(name for name in pins if name not in labels)
astray = sorted(name for name in pins if name in labels and not any(
    pins[name].enlarged(LABEL_REACH, LABEL_REACH).contains(point) for point in labels[name]))
for name in missing:
    fail(f"no label for signal {name}")
for name in astray:
    fail(f"the label of {name} is more than {LABEL_REACH:g} um from its bond pad")
if not missing and not astray:
    passed(f"labels of all {len(pins)} signals within {LABEL_REACH:g} um of their bond pads")

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

counts = {}
for name, (number, datatype) in FILL_LAYERS.items():
    layer = layout.find_layer(number, datatype)
    count = 0
    if layer is not None:
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            count += 1
            shapes.next()
    counts[name] = count
    if count == 0:
        fail(f"no fill on {name} ({number}/{datatype})")
if all(counts.values()):
    passed("fill shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))

verdict()
