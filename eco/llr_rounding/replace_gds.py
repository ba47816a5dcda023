import sys

import klayout.db as db


# each cell under a cell, with the set of its shapes and of its instances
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


top_file, block_file, block_name, output = sys.argv[1:5]

block_layout = db.Layout()
block_layout.read(block_file)
if block_layout.cell(block_name) is None:
    sys.exit(f"replace_gds: {block_file} has no cell {block_name}")
expected = contents(block_layout, block_name)

layout = db.Layout()
layout.read(top_file)
tops = layout.top_cells()
if len(tops) != 1 or layout.cell(block_name) is None:
    sys.exit(f"replace_gds: {top_file} needs one top cell and a cell {block_name}")
top_name = tops[0].name
own = contents(layout, top_name)[top_name]

# Cells of the block's file replace those of the same name, the block and
# its library cells alike.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_file, options)

# cells that only the old block used
for cell in layout.top_cells():
    if cell.name != top_name:
        cell.prune_cell()

found = contents(layout, block_name)
changed = sorted(name for name in set(found) | set(expected) if found.get(name) != expected.get(name))
if changed:
    sys.exit(f"replace_gds: {len(changed)} cells under {block_name} differ from {block_file}, such as {changed[:3]}")
if contents(layout, top_name)[top_name] != own:
    sys.exit(f"replace_gds: the shapes or instances of {top_name} itself changed")
layout.write(output)
print(f"replace_gds: {block_name} in {top_file} replaced from {block_file} with {len(expected)} cells")
