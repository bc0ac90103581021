# GDS stream-out

import os
import sys

import pya

# Read the kit's layer map; design, def_file, lef_files, gds_files, tech_file
# and out_file come from klayout's -rd options
technology = pya.Technology()
technology.load(tech_file)
load_options = technology.load_layout_options
# Name the LEF files by absolute path, because KLayout resolves relative
# ones from the DEF's folder and silently drops the vias it cannot find
load_options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
load_options.lefdef_config.read_lef_with_def = False

# Read the routed design, keeping only the via cells that the DEF creates
layout = pya.Layout()
layout.read(def_file, load_options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
print(f"gds: {def_file} read with {len(lef_files.split())} LEF files")

# Fill each cell from its own GDS
for path in gds_files.split():
    layout.read(path)
    print(f"gds: {path} merged")

# Copy the top cell's tree alone and check that every cell has a layout
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"gds: error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: cell {cell.name} is not placed in {design}")
        errors += 1
# Write zero for the library's and cells' dates, so that the same layout
# streams to the same bytes on every run
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"gds: {out_file} written, {errors} errors")
sys.exit(1 if errors else 0)
