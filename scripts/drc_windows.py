#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs checked, and how many distinct ones.

Usage: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER [RUN_FOLDER ...]

Sign-off's drc check of a block runs the deck on a draw of windows of the
die (a grid of 25 by 16 windows for the grade, 27 by 17 for the three-lane
derivative with DRC_DIE=265.68,166.32) and writes each one's GDS
as drc/windowN.gds in its run folder; ``--seed`` draws other windows. This
script places every window GDS on that grid, by the centre of its metal
shapes on the GDS layers 25, 35, 45 and 55 (or of its smallest layer box
where it has none of them), and prints the windows of each folder and of
all folders together. It measures coverage only: the verdict on the
markers is sign-off's. It fails on a folder without window files and on a
window it cannot place.
"""
import glob
import math
import os
import re
import sys

import klayout.db as db

# Take the die from DRC_DIE (W,H in um), the grade's by default. Sign-off
# cuts it into the fewest windows of at most 10 um a side: 25 x 16 on the
# grade's die and 27 x 17 on the derivative's.
DIE_W, DIE_H = (float(value) for value in os.environ.get("DRC_DIE", "241.92,151.2").split(","))
COLS, ROWS = math.ceil(DIE_W / 10.0), math.ceil(DIE_H / 10.0)
METAL_LAYERS = (25, 35, 45, 55)


def check_die(folder):
    """Fail unless the run folder's exported DEF has the die that the grid assumes."""
    path = os.path.join(folder, "layout", "final.def")
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and units:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                    if abs(x1 - x0 - DIE_W) > 0.01 or abs(y1 - y0 - DIE_H) > 0.01:
                        raise SystemExit(f"{folder}: die {x1 - x0:.3f} x {y1 - y0:.3f} um, but DRC_DIE gives "
                                         f"{DIE_W} x {DIE_H} um")
                    return
    except OSError as error:
        raise SystemExit(f"{folder}: {error}, so the die cannot be checked")
    raise SystemExit(f"{path}: no DIEAREA")


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in METAL_LAYERS:
            box += top.dbbox_per_layer(index)
    if box.empty():
        boxes = [top.dbbox_per_layer(i) for i in layout.layer_indexes()]
        boxes = [b for b in boxes if not b.empty()]
        if not boxes:
            raise SystemExit(f"{path}: no shapes, so the window cannot be placed")
        box = min(boxes, key=lambda b: b.width() * b.height())
    centre = box.center()
    col = int(centre.x // (DIE_W / COLS))
    row = int(centre.y // (DIE_H / ROWS))
    if not (0 <= col < COLS and 0 <= row < ROWS):
        raise SystemExit(f"{path}: centre {centre} lies off the die")
    return col, row


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    seen = set()
    for folder in folders:
        check_die(folder)
        files = sorted(glob.glob(folder + "/drc/window*.gds"))
        if not files:
            raise SystemExit(f"{folder}: no drc/window*.gds, so nothing was counted")
        windows = {window_of(f) for f in files}
        if len(windows) != len(files):
            raise SystemExit(f"{folder}: {len(files)} window files fall on only "
                             f"{len(windows)} windows of the grid")
        print(f"{folder}: {len(windows)} windows")
        seen |= windows
    print(f"distinct windows over {len(folders)} runs: {len(seen)} of {COLS * ROWS}")


if __name__ == "__main__":
    main(sys.argv[1:])
