#!/usr/bin/env python3
"""Count the DRC windows that sign-off runs drew, and how many distinct ones they cover."""
import glob
import sys

import klayout.db as db

# The die is cut into a 26 by 26 grid of windows. Each window's GDS holds the shapes
# clipped to the window and a small halo, plus whole straps and the outline, so the
# window is found from the layers whose shapes stay small.
GRID = 26
WINDOW_LIMIT_UM = 12.5


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() < WINDOW_LIMIT_UM and extent.height() < WINDOW_LIMIT_UM:
            box = extent if box is None else box + extent
    if box is None:
        raise SystemExit(f"drc_windows: no clipped shapes in {path}")
    centre = box.center()
    return int(centre.x // (width / GRID)), int(centre.y // (height / GRID))


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drc_windows.py WIDTH_UM HEIGHT_UM SIGNOFF_OUT...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    seen = set()
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window GDS in {folder}/drc")
        windows = {window_of(path, width, height) for path in files}
        new = len(windows - seen)
        seen |= windows
        print(f"{folder}: {len(files)} windows drawn, {len(windows)} distinct, {new} not drawn before")
    print(f"all: {len(seen)} of {GRID * GRID} windows")


if __name__ == "__main__":
    main()
