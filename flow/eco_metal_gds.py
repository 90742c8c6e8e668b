# ==============================================================================
# eco_metal_gds.py
# GDS of a metal-only ECO over the base GDS
# ==============================================================================

import os
import sys
import time
from collections import Counter

import pya

start = time.time()


def fail(message):
    print(f"eco_metal_gds: ERROR {message}")
    sys.exit(1)


def log(message):
    print(f"eco_metal_gds: {message}, {time.time() - start:.1f} s", flush=True)


# ------------------------------------------------------------------------------
# Changed layers
# ------------------------------------------------------------------------------

# The layers come by their LEF names, and the kit's layer map gives their GDS
# numbers. Every datatype of a number goes with it: wires, pins, labels, fill.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)
numbers = {}
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] not in ("NAME", "COMP", "DIEAREA"):
            numbers.setdefault(fields[0], set()).add(int(fields[2]))

names = layers.split()
unknown = [name for name in names if name not in numbers]
if not names or unknown:
    fail(f"no GDS layer for {' '.join(unknown) or 'an empty list'} in {map_file}")
changed = set().union(*(numbers[name] for name in names))
log(f"layers from the ECO: {' '.join(names)} (GDS {' '.join(map(str, sorted(changed)))})")

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

output_layout = pya.Layout()
output_layout.read(base)
eco_layout = pya.Layout()
eco_layout.read(eco)
for layout, path in ((output_layout, base), (eco_layout, eco)):
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
if output_layout.dbu != eco_layout.dbu:
    fail(f"database units differ: {output_layout.dbu} in the base, {eco_layout.dbu} in the ECO")
output_top = output_layout.top_cell()
eco_top = eco_layout.top_cell()
if output_top.name != eco_top.name:
    fail(f"top cells differ: {output_top.name} in the base, {eco_top.name} in the ECO")
log(f"read {base} and {eco}")

# Layer numbers that a cell holds, its children's included
held = {}


def layers_of(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in held:
        held[key] = {layout.get_info(index).layer for index in layout.layer_indexes()
                     if not cell.bbox_per_layer(index).empty()}
    return held[key]


def placement(instance):
    return instance.cell.name, str(instance.cell_inst.trans), instance.size()


# ------------------------------------------------------------------------------
# Shapes of the top cell
# ------------------------------------------------------------------------------

# Wires of the DEF and supply straps stand in the top cell itself.
for index in output_layout.layer_indexes():
    if output_layout.get_info(index).layer in changed:
        output_top.shapes(index).clear()
for index in eco_layout.layer_indexes():
    info = eco_layout.get_info(index)
    if info.layer in changed:
        output_top.shapes(output_layout.layer(info)).insert(eco_top.shapes(index))

# ------------------------------------------------------------------------------
# Instances of the top cell
# ------------------------------------------------------------------------------

# Vias and fill cells hold changed layers alone, and are taken from the ECO.
# Cells, pads, macros and the seal ring also hold base layers, and must stand
# in both layouts exactly alike. Every other instance stays as in the base.
kept = []
removed = 0
base_mixed = Counter()
for instance in output_top.each_inst():
    held_layers = layers_of(output_layout, instance.cell)
    if held_layers & changed and held_layers <= changed:
        removed += instance.size()
        continue
    if held_layers & changed:
        base_mixed[placement(instance)] += 1
    kept.append((instance.cell_inst.dup(), instance.prop_id))
output_top.clear_insts()
for array, properties in kept:
    output_top.insert(array, properties)

eco_mixed = Counter()
cell_map = {}
taken = 0
for instance in eco_top.each_inst():
    held_layers = layers_of(eco_layout, instance.cell)
    if not held_layers & changed:
        continue
    if not held_layers <= changed:
        eco_mixed[placement(instance)] += 1
        continue
    name = instance.cell.name
    if name not in cell_map:
        target = output_layout.cell(name)
        if target is None:
            target = output_layout.create_cell(name)
            target.copy_tree(instance.cell)
        elif target.bbox() != instance.cell.bbox() or layers_of(output_layout, target) != held_layers:
            fail(f"cell {name} differs between the base and the ECO")
        cell_map[name] = target.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = cell_map[name]
    properties = output_layout.properties_id(eco_layout.properties(instance.prop_id)) if instance.prop_id else 0
    output_top.insert(array, properties)
    taken += instance.size()

if base_mixed != eco_mixed:
    differ = sorted((base_mixed - eco_mixed) + (eco_mixed - base_mixed))
    fail(f"{len(differ)} placed cells differ between the base and the ECO, such as {differ[:3]}")
log(f"{removed} instances of the base taken out, {taken} taken from the ECO, "
    f"{sum(base_mixed.values())} placed cells alike in both")

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Each layer of the result must equal the base, or the ECO on a changed layer.
# A layer outside the list on which the ECO differs from the base means that
# the list is short.
base_layout = pya.Layout()
base_layout.read(base)

# Regions are compared cell by cell, since flat ones of the whole die took
# over half an hour.
store = pya.DeepShapeStore()
store.threads = int(os.environ.get("NUM_CORES", "1"))


def region(layout, info):
    index = layout.find_layer(info)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, layout.top_cell(), index), store)


infos = {layout.get_info(index) for layout in (base_layout, eco_layout, output_layout)
         for index in layout.layer_indexes()}
mismatches = []
short = []
for info in sorted(infos, key=lambda one: (one.layer, one.datatype)):
    layer_start = time.time()
    result, from_base, from_eco = (region(layout, info) for layout in (output_layout, base_layout, eco_layout))
    if not (result ^ (from_eco if info.layer in changed else from_base)).is_empty():
        mismatches.append(f"{info.layer}/{info.datatype}")
    elif info.layer not in changed and not (from_base ^ from_eco).is_empty():
        short.append(f"{info.layer}/{info.datatype}")
    if time.time() - layer_start > 30:
        log(f"layer {info.layer}/{info.datatype} compared")
if mismatches:
    fail(f"layers {' '.join(mismatches)} of the result differ from their source")
if short:
    fail(f"the ECO changes layers {' '.join(short)}, which the list leaves out")
log(f"{len(infos)} layers compared: those of the ECO's list equal the ECO, all others the base")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.write_context_info = False
output_layout.write(output, save_options)
log(f"wrote {output}")
