"""GDS of a routed level: the DEF with the kit's layer map, each cell's drawn layout merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", required=True, help="drawn cell libraries")
parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay empty (no GDS)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the kit's layer map
# The LEF files are given with their full paths, since the technology file
# names them relative to a folder of its own.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

# Drawn cells
# Every cell that a LEF macro made is emptied and filled from the first
# library that draws it. Only the cells named by --allow-empty may be in none.
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

missing = []
merged = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
            cell.clear()
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1
if missing:
    sys.exit(f"stream: no GDS for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Pins on drawn metal
# The DEF's pin shapes land on the pin purpose (datatype 251) alone. They are
# copied onto the drawn metal (datatype 0), so that the top's wires and the
# rule deck see the metal that the pins stand for.
metal_layers = {19, 20} | {10 * level for level in range(3, 10)}
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 251 or info.layer not in metal_layers:
        continue
    pins = top.shapes(index)
    top.shapes(layout.layer(info.layer, 0)).insert(pins)
    copied += pins.size()

# No timestamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"stream: {args.out}, {merged} cells merged, {copied} pin shapes copied onto drawn metal")
