import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# LEF paths count from the DEF's folder, so they are given in full; a LEF that is not found costs the vias
# with a warning only
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# cells drawn from LEF are emptied, then filled from the libraries' GDS; vias stay as the DEF made them
masters = set()
for lef in args.lef:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

empty = []
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
        if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: cells without a layout: {', '.join(sorted(empty))}")

merged.write(args.out)
print(f"merge_gds: wrote {args.out}, {merged.cells()} cells")
