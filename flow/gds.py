import fnmatch
import os
import sys

import pya

design = os.environ["TOP"]
def_path = os.path.realpath(def_file)
def_dir = os.path.dirname(def_path)

# LAYOUT
# KLayout finds the LEF files relative to the DEF's real folder, behind any
# link in the build path. A path that misses there loses the vias and cells
# with only a warning, so each one is checked first.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefs = [os.path.relpath(os.path.realpath(lef), def_dir)
        for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()]
missing = [lef for lef in lefs if not os.path.isfile(os.path.join(def_dir, lef))]
if missing:
    print(f"GDS-ERROR: no LEF at {' '.join(missing)} from {def_dir}")
    sys.exit(1)
options.lefdef_config.lef_files = lefs
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)

# CELLS
# The cells read from LEF are emptied and take their layout from the kit's
# GDS, so each stays an instance. Vias keep the shapes read from the DEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A cell that is in several files, such as a kit cell in a block's GDS, takes
# the layout of the last one, which is the same. A block's vias are renamed
# under the block first, because the router names vias by their cuts alone:
# the tile's VIA45_1_2_58_58 has other M4 metal than the unit's.
streams = pya.LoadLayoutOptions()
streams.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["CELL_GDS"].split():
    part = pya.Layout()
    part.read(gds)
    vias = [cell.cell_index() for cell in part.each_cell() if cell.name.startswith("VIA_")]
    if not vias:
        layout.read(gds, streams)
        continue
    tops = part.top_cells()
    if len(tops) != 1:
        print(f"GDS-ERROR: {gds} has vias and {len(tops)} top cells")
        sys.exit(1)
    for index in vias:
        part.rename_cell(index, f"{tops[0].name}_{part.cell(index).name}")
    renamed = f"{gds_file}.{tops[0].name}.gds"
    part.write(renamed)
    layout.read(renamed, streams)
    os.remove(renamed)

# OUTPUT
# Only the design's own tree is written, without the kit's unused cells
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
# The level names the macros that come without a layout, such as the SRAMs
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
empty = sorted(cell.name for cell in stream.each_cell()
               if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, name) for name in allowed))
if empty:
    print(f"GDS-ERROR: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    sys.exit(1)
# No time stamps, so the same layout streams to the same file
writer = pya.SaveLayoutOptions()
writer.gds2_write_timestamps = False
stream.write(gds_file, writer)
print(f"wrote {gds_file}: {stream.cells()} cells")
