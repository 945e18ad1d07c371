# GDS merge

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the routed DEF
# The LEF files are given with their full paths, since the technology's own
# list would be looked up beside the DEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

# Copy each library cell's layout into its abstract
# Each tree is copied on its own, since the two memories share subcell
# names, and a merge by name would draw those subcells twice.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {path}")
missing = []
placed = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    placed += 1
if missing:
    print(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")
    sys.exit(1)
print(f"gds: {placed} library cells copied, none missing")

# Copy the block pins to the drawing datatype
# A pin shape on datatype 16 alone can leave a wire of the next level short
# of the pin, so each is drawn on datatype 20 of its metal too.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"gds: copied {copied} pin shapes to datatype 20")

# Write without dates
# The writer stamps each cell and the library with the time of the run
# unless told not to, and then two builds of one DEF differ.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: wrote {args.out} without timestamps")
