import shutil
import sys

import klayout.db as db

path, top_name, block_name = sys.argv[1:4]
block_path, out = (sys.argv[4:6] + [None, None])[:2]

layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"views-gds: {path} has no cell {top_name}")


def shape_count(cell):
    count = 0
    for index in cell.called_cells() + [cell.cell_index()]:
        for layer in layout.layer_indexes():
            count += layout.cell(index).shapes(layer).size()
    return count


def placements(block):
    return sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())


block = layout.cell(block_name)
if block is None or not placements(block):
    sys.exit(f"views-gds: {top_name} in {path} places no {block_name}")
shapes = shape_count(block)
filled_from = None

# a hollow block is filled from its own GDS, and the merged layout written out
if not shapes and block_path:
    source = db.Layout()
    source.read(block_path)
    filled = source.cell(block_name)
    if filled is None:
        sys.exit(f"views-gds: {block_path} has no cell {block_name}")
    block.copy_tree(filled)
    shapes = shape_count(block)
    filled_from = block_path
    print(f"views-gds: {block_name} filled from {block_path}")

print(f"views-gds: {top_name} places {placements(block)} of {block_name}, whose tree holds {shapes} shapes")
if not shapes:
    sys.exit(f"views-gds: {block_name} has no geometry in {path}")

# a layout that needed no filling is handed on byte for byte, and a merged one without time stamps
if out and filled_from is None:
    shutil.copyfile(path, out)
elif out:
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
