# ============================================================================
# stream.py    KLayout merge of a routed DEF into GDS
# ============================================================================

import os
import re
import sys

import pya

# Values come from klayout -rd: design, in_def, out_file, tech_file,
# lef_files and gds_files (space-separated), allow_empty (a pattern) and
# patch_file (boxes from wire_patches.py).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology names its LEFs relative to the DEF's folder, and a DEF read
# from another folder would lose every via without an error. Absolute paths
# are given here in their place.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Wire patches
# ----------------------------------------------------------------------------

METAL = {f"M{index}": number for index, number in
         zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
top = merged.cell(design)
patches = 0
for line in open(patch_file):
    name, *corners = line.split()
    layer = merged.layer(METAL[name], 0)
    top.shapes(layer).insert(pya.DBox(*map(float, corners)))
    patches += 1

errors = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and not (empty and empty.match(cell.name)):
        print(f"stream.py: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream.py: orphan cell {cell.name}")
        errors += 1

# No time stamps in the library and structure headers, so that the same
# layout always gives the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"stream.py: {out_file} written with {merged.cells()} cells, {patches} patches, {errors} errors")
sys.exit(1 if errors else 0)
