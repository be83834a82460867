#!/usr/bin/env python3
"""Which windows of the die the sign-off DRC sample checked, and whether they hold every changed wire.

Run with the KLayout Python module. Each sample run leaves one GDS clip per window in its drc
folder. A clip holds the cells that overlap its window, each with its BOUNDARY shape (100/0), so
the window is the one that holds the middle of those boundaries. The die is cut into as many
equal columns and rows as it has 10 um, as flow/eco_diff.py counts them. A clip whose cells span
less than a window's width and height lies at a macro or the die's edge. It is placed in the one
window that holds all its cells, give or take the width of a cell that crosses the window's
edge, and a clip that fits no window or more than one is listed and counts for no window.
"""

import argparse
import glob
import json
import re
import sys

import klayout.db as db

BOUNDARY = (100, 0)
# Cells that cross a window's edge reach this far beyond it.
OVERHANG_UM = 3.0


def clip_windows(folder, width, height):
    found = {}
    unplaced = []
    paths = glob.glob(f"{folder}/window*.gds")
    for path in sorted(paths, key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        layer = layout.find_layer(*BOUNDARY)
        box = db.Box()
        if layer is not None:
            for shape in top.shapes(layer).each():
                box += shape.bbox()
        name = path.rsplit("/", 1)[1]
        if box.empty():
            unplaced.append(name)
            continue
        extent = box.to_dtype(layout.dbu)
        if extent.width() < width or extent.height() < height:
            holders = [(column, row)
                       for column in range(int(extent.left // width) - 1, int(extent.right // width) + 2)
                       for row in range(int(extent.bottom // height) - 1, int(extent.top // height) + 2)
                       if column >= 0 and row >= 0
                       and column * width - OVERHANG_UM <= extent.left and extent.right <= (column + 1) * width + OVERHANG_UM
                       and row * height - OVERHANG_UM <= extent.bottom and extent.top <= (row + 1) * height + OVERHANG_UM]
            if len(holders) != 1:
                unplaced.append(name)
                continue
            found[holders[0]] = name
            continue
        column = int(extent.center().x // width)
        row = int(extent.center().y // height)
        found[(column, row)] = name
    return found, unplaced, len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("diff", help="JSON of flow/eco_diff.py")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run's drc folder")
    args = parser.parse_args()

    with open(args.diff) as handle:
        diff = json.load(handle)
    width, height = diff["window_um"]
    wanted = {tuple(window) for window in diff["windows"]}

    covered = {}
    status = 0
    for run in args.runs:
        label, folder = run.split("=", 1)
        found, unplaced, clips = clip_windows(folder, width, height)
        if not clips:
            print(f"drc_windows FAILED: {folder} holds no window clip")
            status = 1
            continue
        hits = sorted(wanted & set(found))
        print(f"{label}: {clips} clips, {len(found)} placed, {len(unplaced)} at macros or edges; "
              f"changed windows checked: {' '.join(f'{c},{r}' for c, r in hits) or 'none'}")
        for window in hits:
            covered.setdefault(window, []).append(f"{label}:{found[window]}")

    print(f"{'window':<8} {'box (um)':<28} checked by")
    for column, row in sorted(wanted):
        box = f"{column * width:.2f},{row * height:.2f} {(column + 1) * width:.2f},{(row + 1) * height:.2f}"
        print(f"{column},{row:<6} {box:<28} {' '.join(covered.get((column, row), ['none']))}")
    missing = sorted(wanted - set(covered))
    if missing or status:
        print(f"drc_windows FAILED: {len(missing)} of {len(wanted)} windows with changed wires unchecked: "
              + " ".join(f"{c},{r}" for c, r in missing))
        sys.exit(1)
    print(f"drc_windows PASSED: all {len(wanted)} windows with changed wires were checked")


if __name__ == "__main__":
    main()
