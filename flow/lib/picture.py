"""Draws the boxes that flow/lib/picture.tcl or flow/mlse_top/die_picture.tcl
wrote, one colour a group. A fourth argument names the tile's boxes, drawn
again at every 'origin' line of the first file."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, groups = sys.argv[1], sys.argv[2], sys.argv[3].split()
tile_boxes = sys.argv[4] if len(sys.argv) > 4 else None
colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0x17becf, 0xbcbd22, 0xe377c2,
           0x393b79, 0x7f7f7f, 0x000000, 0xd6616b, 0x637939]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
names = groups + ["tile", "outline", "die", "pin"]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}


def read_boxes(path):
    with open(path) as text:
        for line in text:
            name, *numbers = line.split()
            yield name, [int(number) for number in numbers]


origins = []
for name, numbers in read_boxes(boxes):
    if name == "origin":
        origins.append(numbers)
    else:
        top.shapes(layers.get(name, layers["tile"])).insert(db.Box(*numbers))
if tile_boxes:
    tile = layout.create_cell("tile")
    for name, numbers in read_boxes(tile_boxes):
        if name in layers and name not in ("die", "pin"):
            tile.shapes(layers[name]).insert(db.Box(*numbers))
    for x, y in origins:
        top.insert(db.CellInstArray(tile.cell_index(), db.Trans(x, y)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    index = (groups + ["tile"]).index(name) if name in groups + ["tile"] else -1
    colour = colours[index % len(colours)] if index >= 0 else 0x000000
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "pin", "outline") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
extent = top.bbox()
view.save_image(picture, round(640 * min(1.0, extent.width() / extent.height())),
                round(640 * min(1.0, extent.height() / extent.width())))
