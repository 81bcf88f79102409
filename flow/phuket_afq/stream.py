"""GDS of the routed top: the DEF with the kit's layer map, the kit cells' and the slice's drawn layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and block LEFs")
parser.add_argument("--gds", action="append", required=True, help="drawn cell libraries")
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, named as its top cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the kit's layer map
# The reader takes LEF paths relative to the DEF's folder, so each is made
# absolute.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1
placed = db.Layout()
placed.read(args.def_file, options)
placed_top = placed.cell(args.top)
if placed_top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

# Blocks first
# Each block's GDS comes in whole, with the kit cells and vias inside it.
# The top's own cells are then matched to these by name, so that a kit cell
# that the top and a block share is drawn once.
layout = db.Layout()
layout.dbu = placed.dbu
blocks = set()
for path in args.block:
    source = db.Layout()
    source.read(path)
    block = source.top_cell()
    layout.create_cell(block.name).copy_tree(block)
    blocks.add(block.name)
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# The top's cells
# A block and a kit cell that a block already holds are taken as they are.
# Another kit cell is drawn from the first library that has it. The top's
# vias keep their DEF geometry, under a new name where a block's via has
# the same one.
mapped = {}
missing = []
for index in placed_top.each_child_cell():
    cell = placed.cell(index)
    name = cell.name
    if name in blocks or (layout.has_cell(name) and not name.startswith("VIA_")):
        mapped[index] = layout.cell(name).cell_index()
        continue
    if name.startswith("VIA_"):
        target = layout.create_cell(name if not layout.has_cell(name) else f"{args.top}_{name}")
        target.copy_shapes(cell)
        mapped[index] = target.cell_index()
        continue
    source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
    if source is None:
        missing.append(name)
        continue
    target = layout.create_cell(name)
    target.copy_tree(source)
    mapped[index] = target.cell_index()
unused = sorted(set(blocks) - {placed.cell(index).name for index in placed_top.each_child_cell()})
if missing or unused:
    sys.exit(f"stream: no GDS for {missing[:5]}, blocks not in the DEF {unused}")

# Top cell: its shapes and its instances, on the merged cells
top = layout.create_cell(args.top)
top.copy_shapes(placed_top)
for instance in placed_top.each_inst():
    array = instance.dcell_inst.dup()
    array.cell_index = mapped[array.cell_index]
    top.insert(array)

# Pins on drawn metal
# The DEF's pin shapes land on the pin purpose (datatype 251) alone. They are
# copied onto the drawn metal (datatype 0), so that the rule deck and the
# wiring trace see the metal that the pins stand for.
pin_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 251]
for index in pin_layers:
    info = layout.get_info(index)
    top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

stray = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if stray:
    sys.exit(f"stream: cells outside {args.top}: {stray[:5]}")

# No timestamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"stream: {args.out}, {len(mapped)} cells under {args.top}, blocks {sorted(blocks)}, "
      f"{len(pin_layers)} pin layers copied onto drawn metal")
