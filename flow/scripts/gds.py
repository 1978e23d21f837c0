# Stream the final DEF to GDS with the layouts of the kit's cells and SRAMs

import os
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["LYT"])
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.read_lef_with_def = False
config.lef_files = os.environ["LEFS"].split()

# Every cell and macro takes its drawn layout by name, never its LEF view.
layouts = []
for path in os.environ["CELL_GDS"].split():
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
config.macro_layouts = layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
if top.name != os.environ["TOP"]:
    sys.exit(f"gds: top cell is {top.name}, not {os.environ['TOP']}")

# A cell that the layouts above do not hold would stream empty.
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        empty.add(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

layout.write(os.environ["OUT"])
print(f"gds: wrote {os.environ['OUT']} with {len(list(top.each_inst()))} instances")
