# Hebe-RCU GDS stream-out

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", default="hebe_rcu")
parser.add_argument("--allow-empty", default="fakeregfile_.*")
args = parser.parse_args()

# Read the DEF with every LEF named by its absolute path
# KLayout resolves LEF paths from the DEF's folder, and a LEF it can't find only
# gives a warning, so the cells and vias would be lost without an error.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = db.Layout()
print(f"GDS: reading {args.def_file}")
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Empty the LEF abstracts so the cell GDS takes their place
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for path in args.gds:
    print(f"GDS: merging {path}")
    layout.read(path)

# Keep only the design's own tree
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Check for empty and orphan cells
# The register files ship without a layout, so their cells stay empty.
allowed = re.compile(args.allow_empty)
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"GDS: {cell.name} has no layout and stays empty")
        else:
            print(f"GDS: error, {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"GDS: error, {cell.name} is an orphan")
        errors += 1

final.write(args.gds_file)
print(f"GDS: wrote {args.gds_file} with {final.cells()} cells and {errors} errors")
sys.exit(1 if errors else 0)
