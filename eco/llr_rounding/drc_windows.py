"""Which 10 um windows of a die the DRC runs of sign-off checked, and how many
two or more runs cover together.

usage: drc_windows.py DIE_GDS TOP_CELL DRC_FOLDER [DRC_FOLDER ...]

Each window is read back from the cut that the run wrote (window*.gds), as
the grid square that holds the median of its shapes' centres.
"""
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10


def grid(die_file, top_name):
    layout = db.Layout()
    layout.read(die_file)
    cell = layout.cell(top_name)
    if cell is None:
        sys.exit(f"drc_windows: {die_file} has no cell {top_name}")
    box = cell.dbbox()
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (box.width(), box.height()))
    return box, columns, lines


def square(path, box, columns, lines):
    layout = db.Layout()
    layout.read(str(path))
    xs, ys = [], []
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each():
                centre = shape.dbbox().center()
                xs.append(centre.x)
                ys.append(centre.y)
    if not xs:
        sys.exit(f"drc_windows: {path} holds no shapes")
    column = int((statistics.median(xs) - box.left) / box.width() * columns)
    line = int((statistics.median(ys) - box.bottom) / box.height() * lines)
    if not (0 <= column < columns and 0 <= line < lines):
        sys.exit(f"drc_windows: {path} lies outside the die")
    return column, line


die_file, top_name, *folders = sys.argv[1:]
if not folders:
    sys.exit(__doc__)
box, columns, lines = grid(die_file, top_name)
covered = set()
for folder in folders:
    files = sorted(Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"drc_windows: {folder} has no window cuts")
    squares = {square(path, box, columns, lines) for path in files}
    if len(squares) != len(files):
        sys.exit(f"drc_windows: {folder}: {len(files)} cuts fall in only {len(squares)} squares")
    print(f"{folder}: {len(squares)} of {columns * lines} windows:",
          " ".join(f"{column},{line}" for column, line in sorted(squares)))
    covered |= squares
print(f"together: {len(covered)} of {columns * lines} windows ({100 * len(covered) / (columns * lines):.1f}%)")
