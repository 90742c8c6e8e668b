# ==============================================================================
# gds_merge.py
# Final GDS from the DEF, cell layouts and seal ring
# ==============================================================================

import os
import sys

import pya

# ------------------------------------------------------------------------------
# Read the DEF
# ------------------------------------------------------------------------------

# Every cell is left as a ghost cell of the DEF, so that the layouts read below
# fill it. The map file is given by its full path, because the reader would look
# for it beside the DEF and drop the vias without it.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech), config.map_file)
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds_merge: DEF top cell {top.name}, {layout.cells()} cells")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

for path in gds.split():
    layout.read(path)
    print(f"gds_merge: read {path}")

# Some of the SRAM's own inner cells are empty in the kit, so only the cells
# that the DEF places are held to having a layout.
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty()]
if empty:
    print(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# The libraries bring cells that the design does not use.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

before = set(cell.cell_index() for cell in layout.top_cells())
layout.read(seal)
seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
if len(seal_tops) != 1:
    print(f"gds_merge: expected one seal ring cell, found {len(seal_tops)}")
    sys.exit(1)
seal_tops[0].name = f"{top.name}_sealring"
top.insert(pya.CellInstArray(seal_tops[0].cell_index(), pya.Trans()))

if len(layout.top_cells()) != 1:
    names = " ".join(cell.name for cell in layout.top_cells())
    print(f"gds_merge: more than one top cell: {names}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

save_options = pya.SaveLayoutOptions()
save_options.write_context_info = False
layout.write(output, save_options)
print(f"gds_merge: wrote {output}")
