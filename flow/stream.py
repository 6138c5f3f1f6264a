"""Merge the routed DEF with the layouts of the cells and the macros into one GDS.

klayout -zz -r flow/stream.py -rd source=DEF -rd target=GDS -rd tech=LYT -rd lefs="TECH CELLS MACRO"
    -rd cells="CELLS_GDS MACRO_GDS"
"""

import os

import klayout.db as db

# routing layers of sky130 whose pin shapes (datatype 16) must also be drawn metal (datatype 20)
PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader looks for LEF files beside the DEF unless their paths are absolute.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# Each cell read from the DEF is only an abstract: its contents come from the cells' own layouts.
abstracts = {layout.cell(index).name: index for index in range(layout.cells()) if index != top.cell_index()}
missing = set(abstracts)
for path in cells.split():
    library = db.Layout()
    library.read(path)
    for name, index in abstracts.items():
        if name not in missing or not library.has_cell(name):
            continue
        cell = layout.cell(index)
        cell.clear()
        cell.copy_tree(library.cell(name))
        missing.discard(name)

# vias of the routing are made by the reader, and have no layout of their own
missing = sorted(name for name in missing if not name.startswith("VIA_"))
if missing:
    raise SystemExit(f"stream: no layout for {', '.join(missing)}")

# pins of the block as drawn metal too, so that wires of the level above reach them
for name, number in PIN_LAYERS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    metal = layout.layer(number, DRAWING)
    top.shapes(metal).insert(db.Region(top.shapes(pins)))

layout.write(target)
print(f"stream: wrote {target} with {layout.cells()} cells")
