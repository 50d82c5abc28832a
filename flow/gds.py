import fnmatch
import os
import sys

import klayout.db as db

# LAYOUT FROM THE DEF
# Cells come in as empty shells, to be filled from the kit's streams. Wires, vias, pins and their labels
# take the kit's layer map, and the LEF paths are given in full, because a path relative to the DEF's
# folder loses the vias with no more than a warning. Placement blockages have no layer in the kit.
technology = db.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# CELL LAYOUTS
for stream in os.environ["CELL_GDS"].split():
    layout.read(stream)

# PARTITION LAYOUTS
# A partition's stream brings its own copies of the kit's cells, which replace those read above.
partition_options = db.LoadLayoutOptions()
partition_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in os.environ.get("PARTITION_GDS", "").split():
    layout.read(stream, partition_options)

# Cells that no stream filled must be allowed to stay empty: the memories have a LEF and no layout.
allowed = os.environ.get("EMPTY_ALLOWED", "").split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.parent_cells() == 0:
        continue
    if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Cells that the streams bring but the design does not use are dropped.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()

layout.write(os.environ["GDS"])
print(f"gds: {os.environ['GDS']} with top cell {top.name}, {layout.cells()} cells")
