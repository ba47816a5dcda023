import shutil
import sys

import klayout.db as db


# each cell under the block, with the set of its shapes and of its instances
def contents(layout, name):
    found = {}
    top = layout.cell(name)
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer).to_s()
            shapes.update((info, str(shape)) for shape in cell.shapes(layer).each())
        instances = sorted(f"{instance.cell.name} {instance.trans}" for instance in cell.each_inst())
        found[cell.name] = (shapes, instances)
    return found


def differences(found, expected):
    return sorted(name for name in set(found) | set(expected) if found.get(name) != expected.get(name))


top_file, block_file, block_name, output = sys.argv[1:5]

block_layout = db.Layout()
block_layout.read(block_file)
block = block_layout.cell(block_name)
if block is None or block.is_empty():
    sys.exit(f"merge_gds: {block_file} has no cell {block_name} with shapes")
expected = contents(block_layout, block_name)

layout = db.Layout()
layout.read(top_file)
placed = layout.cell(block_name)
if placed is None:
    sys.exit(f"merge_gds: {top_file} has no cell {block_name}")

# A top whose block cell is already filled is copied as it is. Its cells are
# compared as sets of shapes, since the flow's merge gives the cells that
# both levels hold each of their shapes twice.
if not placed.is_empty():
    changed = differences(contents(layout, block_name), expected)
    if changed:
        sys.exit(f"merge_gds: {len(changed)} cells under {block_name} in {top_file} differ from {block_file}, "
                 f"such as {changed[:3]}")
    shutil.copyfile(top_file, output)
    print(f"merge_gds: {block_name} already in {top_file} with {len(expected)} cells as in {block_file}, copied")
    sys.exit(0)

# Reading the block's file into the same layout fills the empty cell of the
# same name, and its own cells join it.
layout.read(block_file)
changed = differences(contents(layout, block_name), expected)
if changed:
    sys.exit(f"merge_gds: after the merge {len(changed)} cells under {block_name} differ from {block_file}, "
             f"such as {changed[:3]}")
layout.write(output)
print(f"merge_gds: {block_name} merged from {block_file} with {len(expected)} cells")
