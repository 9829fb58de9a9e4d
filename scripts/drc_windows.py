#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs checked, and how many distinct ones.

Usage: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER [RUN_FOLDER ...]

Sign-off's drc check of a block runs the deck on a draw of windows of the
die (a grid of 25 by 16 windows for this macro) and writes each one's GDS
as drc/windowN.gds in its run folder; ``--seed`` draws other windows. This
script places every window GDS on that grid, by the centre of its metal
shapes on the GDS layers 25, 35, 45 and 55 (or of its smallest layer box
where it has none of them), and prints the windows of each folder and of
all folders together. It measures coverage only: the verdict on the
markers is sign-off's. It fails on a folder without window files and on a
window it cannot place.
"""
import glob
import sys

import klayout.db as db

DIE_W, DIE_H = 241.92, 151.2
COLS, ROWS = 25, 16
METAL_LAYERS = (25, 35, 45, 55)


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
