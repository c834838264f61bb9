import os
import sys

import pya

design = os.environ["TOP"]
def_path = os.path.abspath(def_file)
def_dir = os.path.dirname(def_path)

# LAYOUT
# KLayout finds the LEF files relative to the DEF's folder. A path that
# misses there loses the signal vias with only a warning.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
options.lefdef_config.lef_files = [os.path.relpath(lef, def_dir) for lef in lefs]
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)

# CELLS
# The cells read from LEF are emptied and take their layout from the kit's
# GDS, so each stays an instance. Vias keep the shapes read from the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# OUTPUT
# Only the design's own tree is written, without the kit's unused cells
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
if empty:
    print(f"GDS-ERROR: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    sys.exit(1)
stream.write(gds_file)
print(f"wrote {gds_file}: {stream.cells()} cells")
