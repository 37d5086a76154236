import os
import sys

import pya


def fail(message):
    print(f"top_gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "gds_file", "top", "macro", "macro_lef", "macro_gds"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
for name in ("TECH_LEF", "SC_LEF", "SC_GDS", "PLATFORM_DIR"):
    if not os.environ.get(name):
        fail(f"{name} is not set")

# TECHNOLOGY
# LEF files are named with absolute paths, since the .lyt's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), macro_lef]]
config.read_lef_with_def = False
config.produce_regions = False

# CELL LAYOUTS
# The tile's GDS holds its own copies of the kit's cells. It is read after the kit's layouts and its copies are
# skipped, so every cell has one layout and its shapes are not doubled.
cells = pya.Layout()
for path in os.environ["SC_GDS"].split():
    cells.read(path)
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
cells.read(macro_gds, macro_options)
macro_cell = cells.cell(macro)
if macro_cell is None or macro_cell.is_empty():
    fail(f"{macro_gds} holds no layout of {macro}")
config.macro_layouts = [cells]
config.macro_resolution_mode = 2

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()
         and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]:
    cell.prune_cell()

# The tiles must be instances of their own layout, not empty frames.
tiles = [inst for inst in top_cell.each_inst() if inst.cell.name == macro]
if not tiles or any(inst.cell.bbox().empty() for inst in tiles):
    fail(f"the top holds {len(tiles)} instances of {macro}, some without layout")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
print(f"top_gds: {gds_file}, top {top}, {len(tiles)} tiles, {len(list(layout.each_cell()))} cells, dbu {layout.dbu}")
