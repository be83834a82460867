#!/usr/bin/env python3
"""The flow's DRC deck on one window of two layouts, and the markers that the second adds.

Run with the KLayout Python module. Each layout's GDS is clipped to the window with a margin,
flattened and written to the work folder, and the deck runs on each clip in its own KLayout
process. Markers are counted by rule where their box overlaps the window proper. The check fails
when the second layout has a marker, by rule and place, that the first does not, or when a deck
run gives no report.
"""

import argparse
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

MARGIN_UM = 2.0
M2 = (20, 0)


def clip(gds, box, path):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    region = db.DBox(*box).enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    piece = layout.clip(top.cell_index(), region)
    layout.cell(piece).flatten(True)
    layout.rename_cell(piece, top.name + "_clip")
    options = db.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(piece)
    layout.write(path, options)


def plant(path, box):
    layout = db.Layout()
    layout.read(path)
    middle = db.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    square = db.DBox(middle, middle).enlarged(0.01, 0.01)
    layout.top_cell().shapes(layout.layer(*M2)).insert(square.to_itype(layout.dbu))
    layout.write(path)


def markers(report, box):
    window = db.DBox(*box)
    found = set()
    for item in tree.parse(report).getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            text = value.text or ""
            shape = None
            for kind, parser in (("box:", db.DBox.from_s), ("edge-pair:", db.DEdgePair.from_s),
                                 ("edge:", db.DEdge.from_s), ("polygon:", db.DPolygon.from_s)):
                if text.startswith(kind):
                    shape = parser(text[len(kind):])
                    break
            if shape is None:
                continue
            extent = shape.bbox()
            if extent.overlaps(window) or extent.inside(window):
                found.add((rule, round(extent.left, 3), round(extent.bottom, 3),
                           round(extent.right, 3), round(extent.top, 3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("deck")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("work")
    parser.add_argument("--diff", required=True, help="JSON of flow/eco_diff.py, for the window size")
    parser.add_argument("--window", required=True, help="column,row of the window")
    parser.add_argument("--plant", action="store_true",
                        help="add a 20 nm M2 square at the window's middle to the second clip, which must fail")
    args = parser.parse_args()

    with open(args.diff) as handle:
        width, height = json.load(handle)["window_um"]
    column, row = (int(value) for value in args.window.split(","))
    box = [column * width, row * height, (column + 1) * width, (row + 1) * height]
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    runs = {}
    for label, gds in (("before", args.before), ("after", args.after)):
        path = os.path.join(args.work, f"{label}.gds")
        clip(gds, box, path)
        if args.plant and label == "after":
            plant(path, box)
        report = os.path.join(args.work, f"{label}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
        log = open(os.path.join(args.work, f"{label}.log"), "w")
        runs[label] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), report)

    found = {}
    for label, (process, report) in runs.items():
        if process.wait() != 0 or not os.path.exists(report):
            sys.exit(f"drc_window_clip FAILED: the deck gave no report for {label} (see {args.work}/{label}.log)")
        found[label] = markers(report, box)

    rules = sorted({marker[0] for marker in found["before"] | found["after"]})
    print(f"window {args.window} ({box[0]:.2f},{box[1]:.2f} {box[2]:.2f},{box[3]:.2f} um), margin {MARGIN_UM} um: markers by rule, before and after")
    for rule in rules:
        before = sum(1 for marker in found["before"] if marker[0] == rule)
        after = sum(1 for marker in found["after"] if marker[0] == rule)
        print(f"  {rule:<24} {before:>6} {after:>6}")
    added = sorted(found["after"] - found["before"])
    for marker in added[:20]:
        print(f"  new: {marker[0]} at {marker[1]},{marker[2]} {marker[3]},{marker[4]}")
    if added:
        sys.exit(f"drc_window_clip FAILED: {len(added)} markers in the window that the first layout does not have")
    print(f"drc_window_clip PASSED: no new marker in the window ({len(found['after'])} markers, all also in the first layout)")


if __name__ == "__main__":
    main()
