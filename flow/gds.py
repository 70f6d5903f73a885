# GDS stream
import os
import re
import sys

import pya

# Read the DEF with the kit's layer map, the cells as instances of their LEF views
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"Read {def_file}: {top.child_instances()} instances in {design}")

# Empty the cells that the DEF reader drew from LEF, so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    print(f"Merging {gds}")
    layout.read(gds)

# Copy the design's tree alone, leaving the kit's unused cells behind
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# Fail on a cell left without layout, except the memories, which have only LEF views
allowed = re.compile(allow_empty)
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"Cell {cell.name} has no layout and stays a black box")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
output.write(gds_file)
print(f"Wrote {gds_file} with {errors} errors")
sys.exit(1 if errors else 0)
