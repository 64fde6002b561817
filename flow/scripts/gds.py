# GDS of a routed level: placement and wiring from its DEF, each cell's
# layout from the kit's or a partition's GDS.
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file names its LEFs relative to a folder of its own, so
# they are given here in full, or the DEF's vias would be lost.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# The DEF's cells carry only their LEF view. Empty them, keeping the vias
# that the DEF made, and take each cell's drawing from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in args.black_box:
        print(f"gds: cell {cell.name} has no layout in any GDS file")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {args.out} not written")

# No write time in the file, so that the same layout gives the same bytes
# and a partition's GDS that sign-off has judged keeps its sha1
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(args.out, options)
print(f"gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells")
