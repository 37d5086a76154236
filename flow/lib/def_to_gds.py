import os
import sys

import pya


def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "gds_file", "top"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
for name in ("TECH_LEF", "SC_LEF", "SC_GDS", "PLATFORM_DIR"):
    if not os.environ.get(name):
        fail(f"{name} is not set")

# TECHNOLOGY
# LEF files are named with absolute paths: the .lyt's own paths count from the DEF's folder, and a DEF read from
# elsewhere would lose its vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split()
config.read_lef_with_def = False
# Placement bands are no mask shapes, and the map would put them on a layer number of the kit's.
config.produce_regions = False

# CELL LAYOUTS
cells = pya.Layout()
for path in os.environ["SC_GDS"].split():
    cells.read(path)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# A cell that the kit's layouts did not supply would stream as an empty outline.
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()
         and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]:
    cell.prune_cell()

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
print(f"def_to_gds: {gds_file}, top {top}, {len(list(layout.each_cell()))} cells, dbu {layout.dbu}")
