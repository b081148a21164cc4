# GDS merge from DEF

import os
import sys

import klayout.db as db

def_path = os.environ["MERGE_DEF"]
out_path = os.environ["MERGE_GDS"]
lefs = os.environ["MERGE_LEFS"].split()
cell_gds = os.environ["MERGE_CELL_GDS"].split()
allow_empty = os.environ.get("MERGE_ALLOW_EMPTY", "").split()

# Read the DEF with the platform's layer map and every LEF named in full
technology = db.Technology()
technology.load(os.environ["MERGE_LYT"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
# Leave cells empty, so that their drawn layouts replace them below
config.macro_resolution_mode = 2

layout = db.Layout()
print(f"gds_merge: reading {def_path}")
layout.read(def_path, options)
top = layout.top_cell()

# Fill the empty cells from the drawn layouts
for path in cell_gds:
    print(f"gds_merge: reading cells from {path}")
    layout.read(path)

# Stop on any cell still without a layout, unless it may stay empty
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(cell.name.startswith(prefix) for prefix in allow_empty):
            empty.append(cell.name)
if empty:
    print(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Drop cells that nothing places, which the cell libraries bring along
top_cells = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for cell in top_cells:
    cell.prune_cell()

layout.write(out_path)
print(f"gds_merge: wrote {out_path} with top cell {top.name}")
