"""Stream a routed DEF to GDS, with the cells' and blocks' own layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF list counts from the DEF's folder, so every LEF is named here in full.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# LEF views of cells are emptied and filled again from the GDS files, which merge by cell name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in final.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout, allowed")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds_merge: ERROR {cell.name} is not placed in {args.top}")
        errors += 1

# Without timestamps, the same layout always streams to the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(args.out, save_options)
print(f"gds_merge: {args.out}, {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
