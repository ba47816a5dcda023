import json
import os
import re
import sys

import klayout.db as db


def fail(message, status=1):
    print(f"FAIL {message}")
    sys.exit(status)


def view(name):
    path = os.path.join(handoff, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing: {path}", 2)
    return path


handoff, signoff_run = sys.argv[1:3]

# ports of the netlist, one bit each
with open(view("mlse_top.v")) as stream:
    text = stream.read()
header = text[text.find("module mlse_top "):text.find("\n wire ")]
ports = set()
for high, low, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", header, re.M):
    if high:
        ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    else:
        ports.add(name)
if not ports:
    fail("netlist: no ports of mlse_top")

report = os.path.join(signoff_run, "report.json")
if not os.path.isfile(report):
    fail(f"missing: {report}", 2)
with open(report) as stream:
    figures = json.load(stream)["figures"]
die = (figures["die_width_um"], figures["die_height_um"])

layout = db.Layout()
try:
    layout.read(view("mlse_top.gds"))
except RuntimeError as error:
    fail(f"gds: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mlse_top"]:
    fail(f"gds: top cells {tops}, mlse_top alone expected")
top = layout.top_cell()
box = top.dbbox()
outline = (round(box.width(), 3), round(box.height(), 3))
print(f"gds: mlse_top {outline[0]} x {outline[1]} um from ({box.left}, {box.bottom}), sign-off's die {die[0]} x {die[1]} um")
if box.left != 0 or box.bottom != 0 or outline != die:
    fail("gds: the outline differs from sign-off's die")

# the tile copies, each with its cell filled
tile = layout.cell("mlse_tile")
copies = [instance for instance in top.each_inst() if instance.cell.name == "mlse_tile"]
if tile is None or tile.is_empty():
    fail("gds: no mlse_tile cell with shapes")
tile_box = tile.dbbox()
print(f"gds: {len(copies)} copies of mlse_tile, {round(tile_box.width(), 3)} x {round(tile_box.height(), 3)} um, "
      f"{len(list(tile.each_child_cell()))} cells under it")
if len(copies) != 8:
    fail("gds: 8 copies of mlse_tile expected")

# pin labels against the netlist
labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each():
        if shape.is_text():
            labels.add(shape.text_string)
print(f"gds: {len(labels)} labels, {len(ports - labels)} netlist ports without one, "
      f"{len(labels - ports)} labels not in the netlist ({', '.join(sorted(labels - ports)) or 'none'})")
if ports - labels:
    fail(f"gds: ports without a label, such as {sorted(ports - labels)[:5]}")
print("readback gds: PASS")
