"""Which of sign-off's DRC windows hold the shapes that a metal-only change drew.

Sign-off's deck runs on a sample of the die's windows, and another draw (--seed) takes
others (doc/specification.rst, Metal-only changes). This script compares the change's GDS
with the base's, layer by layer, finds the windows that the differences touch, and reads
which windows each given sign-off run drew, from the window clips in its drc/ folder. It
fails when a touched window was drawn by none of the runs, and when anything cannot be read.

The die is cut into ceil(width / 10 um) x ceil(height / 10 um) equal windows, as sign-off
states ("windows of 10 um"); a clip's window is the one that holds the middle of the
shapes on its local layers, those whose extent in the clip is under twice a window. Each
clip must fall in a window of its own.

Run with the KLayout Python module: $PYTHON_EXE scripts/drc_windows.py --base A.gds
--change B.gds --top ucix --draws build/signoff/RUN [build/signoff/RUN2 ...]
"""
import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="GDS before the change")
parser.add_argument("--change", required=True, help="GDS after the change")
parser.add_argument("--top", required=True)
parser.add_argument("--draws", nargs="+", required=True, help="sign-off output folders with drc/window*.gds")
parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
parser.add_argument("--list-drawn", action="store_true", help="print the drawn windows, one 'drawn I J' a line, and stop")
args = parser.parse_args()


def fail(message):
    print(f"drc_windows: {message}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{path} has no cell {args.top}")
    return layout, top


base, base_top = read(args.base)
change, change_top = read(args.change)
if abs(base.dbu - change.dbu) > 1e-12:
    fail("the two GDS files have different database units")
die = change_top.dbbox()
if base_top.dbbox() != die:
    fail(f"the die differs: {base_top.dbbox()} against {die}")
columns = math.ceil(die.width() / args.window - 1e-9)
rows = math.ceil(die.height() / args.window - 1e-9)
pitch_x = die.width() / columns
pitch_y = die.height() / rows
print(f"die {die.width():.3f} x {die.height():.3f} um: {columns} x {rows} = {columns * rows} windows "
      f"of {pitch_x:.3f} x {pitch_y:.3f} um")


def window_of(x, y):
    return (min(columns - 1, max(0, int((x - die.left) / pitch_x))),
            min(rows - 1, max(0, int((y - die.bottom) / pitch_y))))


def windows_of_box(box):
    x0, y0 = window_of(box.left, box.bottom)
    x1, y1 = window_of(box.right, box.top)
    return {(i, j) for i in range(x0, x1 + 1) for j in range(y0, y1 + 1)}


# drawn windows
def drawn_windows():
    drawn = {}
    for folder in args.draws:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            fail(f"{folder}/drc has no window clips")
        seen = {}
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            top = layout.top_cell()
            xs, ys = [], []
            for index in layout.layer_indexes():
                region = db.Region(top.begin_shapes_rec(index))
                if region.is_empty():
                    continue
                box = region.bbox().to_dtype(layout.dbu)
                if box.width() < 2 * pitch_x and box.height() < 2 * pitch_y:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
            if not xs:
                fail(f"{clip} has no layer local to one window")
            window = window_of(statistics.median(xs), statistics.median(ys))
            if window in seen:
                fail(f"{clip} and {seen[window]} fall in the same window {window}")
            seen[window] = clip
        print(f"{folder}: {len(clips)} windows drawn")
        for window in seen:
            drawn.setdefault(window, []).append(folder)
    return drawn


drawn = drawn_windows()
if args.list_drawn:
    for window in sorted(drawn):
        print(f"drawn {window[0]} {window[1]}")
    sys.exit(0)

# differences, layer by layer, of the top cell's shapes and vias
# The library's cells and the SRAMs are left out: a metal-only change keeps them, and
# sign-off's frozen check holds their places.
def wires(layout, top, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("*_ASAP7_75t_*")
    shapes.unselect_cells("fakeram*")
    return db.Region(shapes)


layers = {}
for layout in (base, change):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True
touched = {}
changed_layers = []
for key in sorted(layers):
    difference = wires(base, base_top, key) ^ wires(change, change_top, key)
    if difference.is_empty():
        continue
    changed_layers.append(f"{key[0]}/{key[1]}: {difference.count()} pieces")
    for polygon in difference.each():
        box = polygon.bbox().to_dtype(change.dbu)
        for window in windows_of_box(box):
            touched.setdefault(window, set()).add(f"{key[0]}/{key[1]}")
if not touched:
    fail("the two GDS files do not differ")
print(f"changed layers: {'; '.join(changed_layers)}")

missing = 0
for window in sorted(touched):
    x, y = window
    where = (f"window ({x}, {y}) at {die.left + x * pitch_x:.2f} {die.bottom + y * pitch_y:.2f} um, "
             f"layers {' '.join(sorted(touched[window]))}")
    if window in drawn:
        print(f"drawn: {where} by {' '.join(drawn[window])}")
    else:
        missing += 1
        print(f"not drawn: {where}")
print(f"drc_windows: {len(touched) - missing} of {len(touched)} changed windows drawn by {len(args.draws)} runs")
sys.exit(1 if missing else 0)
