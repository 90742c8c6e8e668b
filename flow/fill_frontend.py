# ==============================================================================
# fill_frontend.py
# Activ, GatPoly and core Metal2 fill tiles
# ==============================================================================

import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"fill_frontend: ERROR {message}")
    sys.exit(1)


def um(value):
    return int(round(value * 1000))


# ------------------------------------------------------------------------------
# Kit rules
# ------------------------------------------------------------------------------

# Layer numbers of the kit's layer map
ACTIV_FILLER   = (1, 22)
ACTIV_NOFILL   = (1, 23)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL      = (39, 0)

# The tile is a GatPoly filler square over a smaller Activ filler square.
GATPOLY_SIDE = 4.8     # GFil.a at most 5.0, GFil.b at least 0.7
ENDCAP       = 0.2     # GFil.j at least 0.18
ACTIV_SIDE   = GATPOLY_SIDE - 2 * ENDCAP     # AFil.a at most 5.0, AFil.a1 at least 1.0
PITCH        = GATPOLY_SIDE + 0.8            # GFil.c at least 0.8, AFil.b 0.42 follows

# Least distance from the GatPoly edge of a tile to a shape on each layer. An
# Activ filler rule counts from the GatPoly edge less the end cap.
KEEP_OUT = {
    (1, 0):   max(1.1, 0.42 - ENDCAP),   # GFil.d, AFil.c1
    (5, 0):   max(1.1, 1.1 - ENDCAP),    # GFil.d, AFil.c
    (6, 0):   max(1.1, 1.1 - ENDCAP),    # GFil.d, AFil.c
    (14, 0):  1.1,                       # GFil.d
    (7, 21):  1.1,                       # GFil.d
    (28, 0):  1.1,                       # GFil.d
    (31, 0):  max(1.1, 1.0 - ENDCAP),    # GFil.e, AFil.d
    (32, 0):  max(1.1, 1.0 - ENDCAP),    # GFil.e, AFil.d
    (26, 0):  max(1.1, 1.0 - ENDCAP),    # GFil.f, AFil.e
    (46, 21): 1.5 - ENDCAP,              # AFil.i
}

# Every placed cell with front-end or pad layers is kept clear by its outline,
# grown by the largest distance of the layers it holds and at least this much.
OUTLINE_KEEP_OUT = 1.1

# Seal.b holds drawn Activ 4.9 um from the seal ring. Fill keeps the same space.
SEAL_KEEP_OUT = 4.9

# Layers of wiring, vias, pins and labels. A cell with nothing else is ignored.
WIRING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63, 189, 235}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    fail(f"expected one top cell, found {len(layout.top_cells())}")
top = layout.top_cell()
print(f"fill_frontend: read {input}, top cell {top.name}, {time.time() - start:.1f} s")


def layer_index(spec):
    return layout.find_layer(spec[0], spec[1])


def flat_region(spec):
    index = layer_index(spec)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index))


# ------------------------------------------------------------------------------
# Fill area
# ------------------------------------------------------------------------------

seal = flat_region(EDGE_SEAL)
inside = seal.holes().merged()
if seal.is_empty() or inside.count() != 1:
    fail(f"expected one seal ring with one inner edge, found {inside.count()}")
area = inside.sized(-um(SEAL_KEEP_OUT))

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

front_end = [index for index in layout.layer_indexes()
             if layout.get_info(index).layer not in WIRING_LAYERS]
rule_layers = {layer_index(spec): distance for spec, distance in KEEP_OUT.items()
               if layer_index(spec) is not None}
seal_index = layer_index(EDGE_SEAL)

# Keep-out distance of each cell, or None for wiring-only cells
cell_distance = {}


def distance_of(cell):
    if cell.cell_index() not in cell_distance:
        held = [index for index in front_end if not cell.bbox_per_layer(index).empty()]
        distance = None
        if held:
            distance = max([OUTLINE_KEEP_OUT] + [rule_layers[index] for index in held
                                                 if index in rule_layers])
        cell_distance[cell.cell_index()] = distance
    return cell_distance[cell.cell_index()]


keep_out = pya.Region()
kept = 0
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(seal_index).empty():
        continue
    distance = distance_of(cell)
    if distance is None:
        continue
    for trans in instance.cell_inst.each_cplx_trans():
        box = cell.bbox().transformed(trans)
        keep_out.insert(box.enlarged(um(distance), um(distance)))
        kept += 1

# Shapes drawn in the top cell itself, and the kit's no-fill layers
for index, distance in rule_layers.items():
    keep_out.insert(pya.Region(top.shapes(index)).sized(um(distance)))
for spec in (ACTIV_NOFILL, GATPOLY_NOFILL):
    keep_out.insert(flat_region(spec))

keep_out.merge()
free = area - keep_out
print(f"fill_frontend: {kept} placed cells kept out, free area {free.area() / 1e6:.0f} um2, "
      f"{time.time() - start:.1f} s")

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

tile = layout.create_cell(f"{top.name}_activ_gatpoly_fill")
activ_offset = um(ENDCAP)
gatpoly_box = pya.Box(0, 0, um(GATPOLY_SIDE), um(GATPOLY_SIDE))
tile.shapes(layout.layer(*GATPOLY_FILLER)).insert(gatpoly_box)
tile.shapes(layout.layer(*ACTIV_FILLER)).insert(
    pya.Box(activ_offset, activ_offset, activ_offset + um(ACTIV_SIDE), activ_offset + um(ACTIV_SIDE)))

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Every tile sits on one lattice from the die origin, so spacing and the
# manufacturing grid hold between any two tiles, whichever gap they fill.
top.fill_region(free, tile.cell_index(), gatpoly_box, pya.Vector(um(PITCH), 0),
                pya.Vector(0, um(PITCH)), pya.Point(0, 0))
tiles = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
if tiles == 0:
    fail("no tile fits the free area")
print(f"fill_frontend: {tiles} tiles of {PITCH:.2f} um, {time.time() - start:.1f} s")

# ------------------------------------------------------------------------------
# Metal2
# ------------------------------------------------------------------------------

# The kit's metal fill keeps 1.5 um between its squares on a fixed lattice, so
# it finds almost no room between the routes of the core, and an 800 um window
# over the west macro column and the spine held 24.9% of Metal2 against at
# least 25% (M2Fil.h). Squares of 1.0 um at the deck's least spacing of
# 0.42 um to Metal2 and to other filler fill the core on one lattice.
METAL2 = (10, 0)
METAL2_FILLER = (10, 22)
METAL2_NOFILL = (10, 23)
METAL2_SLIT = (10, 24)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
METAL2_SIDE = 1.0              # M2Fil.a1 at least 1.0
METAL2_SPACE = 0.42            # M2Fil.b, M2Fil.c
METAL2_TRANS_SPACE = 1.0       # M2Fil.d
METAL2_PITCH = METAL2_SIDE + METAL2_SPACE
ROW_HEIGHT = 3.78

# Macros, pads and bond pads are left alone. Standard cells, one or two rows
# high, hold no Metal2. The seal ring bounds the area already.
metal2_keep_out = pya.Region()
for instance in top.each_inst():
    if not instance.cell.bbox_per_layer(seal_index).empty():
        continue
    if instance.cell.bbox().height() > um(2 * ROW_HEIGHT):
        for trans in instance.cell_inst.each_cplx_trans():
            metal2_keep_out.insert(instance.cell.bbox().transformed(trans))
metal2_keep_out.insert(flat_region(METAL2).sized(um(METAL2_SPACE)))
metal2_keep_out.insert(flat_region(METAL2_FILLER).sized(um(METAL2_SPACE)))
metal2_keep_out.insert(flat_region(TRANS).sized(um(METAL2_TRANS_SPACE)))
for spec in (METAL2_NOFILL, METAL2_SLIT, NO_METAL_FILLER):
    metal2_keep_out.insert(flat_region(spec))
metal2_keep_out.merge()
metal2_free = area - metal2_keep_out

metal2_tile = layout.create_cell(f"{top.name}_metal2_fill")
metal2_box = pya.Box(0, 0, um(METAL2_SIDE), um(METAL2_SIDE))
metal2_tile.shapes(layout.layer(*METAL2_FILLER)).insert(metal2_box)
top.fill_region(metal2_free, metal2_tile.cell_index(), metal2_box, pya.Vector(um(METAL2_PITCH), 0),
                pya.Vector(0, um(METAL2_PITCH)), pya.Point(0, 0))
metal2_tiles = sum(instance.size() for instance in top.each_inst()
                   if instance.cell_index == metal2_tile.cell_index())
if metal2_tiles == 0:
    fail("no Metal2 tile fits the free area")
print(f"fill_frontend: {metal2_tiles} Metal2 tiles of {METAL2_PITCH:.2f} um, {time.time() - start:.1f} s")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.write_context_info = False
layout.write(output, save_options)
print(f"fill_frontend: wrote {output}, {time.time() - start:.1f} s")
