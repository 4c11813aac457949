# Top GDS merge

import os
import re
import sys

import pya

tech_file = os.environ["STREAM_TECH"]
def_file = os.environ["STREAM_DEF"]
lef_files = [os.path.abspath(name) for name in os.environ["STREAM_LEFS"].split()]
gds_files = os.environ["STREAM_GDS"].split()
block_files = os.environ["STREAM_BLOCKS"].split()
empty_cells = os.environ.get("STREAM_EMPTY", "")
out_file = os.environ["STREAM_OUT"]
pin_datatype = int(os.environ["STREAM_PIN_DATATYPE"])

# Read the routed DEF with the platform's layer map
# The LEF files are named in full, because the technology file counts its paths from the DEF's folder. A block
# whose LEF is not found becomes an empty dummy, and its mirrored copies are then turned about the wrong point.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}")

# Load the cell layouts
library = {}
for gds in gds_files:
    source = pya.Layout()
    source.read(gds)
    for cell in source.each_cell():
        library.setdefault(cell.name, (source, cell.cell_index()))
    print(f"stream: read {gds}")

# Replace each cell's abstract with its layout
# A macro with no layout is left empty, so that the layout checks treat it as a black box.
masters = set()
for lef in lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
blocks = {}
for gds in block_files:
    source = pya.Layout()
    source.read(gds)
    blocks[source.top_cell().name] = source
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    if cell.name in library:
        source, index = library[cell.name]
        cell.clear()
        cell.copy_tree(source.cell(index))
    elif cell.name in blocks:
        cell.clear()
        cell.copy_tree(blocks[cell.name].top_cell())
        print(f"stream: {cell.name} replaced by its routed layout")
    elif empty_cells and re.fullmatch(empty_cells, cell.name):
        cell.clear()
        print(f"stream: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {' '.join(sorted(set(missing)))}")

# Point the blocks' cells at the top's own copies
# Copying a block's tree renames each cell that the top already holds, such as a kit cell, with a suffix. The
# checks know a kit cell by its name, so each such copy is replaced by the top's cell of that name. Vias keep
# their renamed copies, since each DEF defines its own.
# Each instance is changed through child_inst, because inst() gives a detached copy as seen from the child, and
# deleting the copied cell would then take all its instances in the block with it.
merged = 0
moved = 0
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or match.group(1) not in masters or layout.cell(match.group(1)) is None:
        continue
    original = layout.cell(match.group(1)).cell_index()
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = original
        moved += 1
    if cell.parent_cells():
        sys.exit(f"stream: {cell.name} is still placed after its instances were moved to {match.group(1)}")
    layout.delete_cell(cell.cell_index())
    merged += 1
print(f"stream: {merged} copied cells merged with the top's, {moved} instance arrays moved to them")

# Draw the top's pins in metal too
# The DEF reader puts them on the platform's pin datatype alone, and the chip's wires end on the metal.
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    pins = layout.layer(info.layer, pin_datatype)
    metal = layout.layer(info.layer, 0)
    count = 0
    for shape in top.shapes(pins).each():
        if shape.is_box() or shape.is_polygon():
            top.shapes(metal).insert(shape)
            count += 1
    if count:
        print(f"stream: {count} pin shapes of layer {info.layer} drawn in metal")

layout.write(out_file)
print(f"stream: wrote {out_file}")
