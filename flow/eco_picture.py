#!/usr/bin/env python3
# Picture of the wiring that a metal-only ECO changed, from the routed DEF before and after it

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import read_nets, statement_shape  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--box", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                    help="region in um, by default the changed wires with a margin")
parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
parser.add_argument("--title", default="pgd_top, release 1.1 metal-only ECO against release 1.0")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

METALS = [("M1", 0x0072B2), ("M2", 0xD55E00), ("M3", 0x009E73), ("M4", 0xCC79A7)]
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
FONT = 6

# Cell sizes from the kit's LEF
sizes = {}
for lef in sorted(glob.glob(args.lef_dir + "/*.lef")):
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Placed cells of the ECO layout
units = 1000.0
cells = {}
section = False
with open(args.after) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = True
        elif words[0] == "END" and section:
            break
        elif section and words[0] == "-":
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status) + 1
                    cells[words[1].replace("\\", "")] = (words[2], float(words[at + 1]) / units,
                                                        float(words[at + 2]) / units, words[at + 4])
if not cells:
    sys.exit(f"eco_picture: no components in {args.after}")

# Wire statements that differ between the two layouts, net by net
before, units_before, die = read_nets(args.before)
after, units_after, die_after = read_nets(args.after)
if (units_before, die) != (units_after, die_after):
    sys.exit("eco_picture: the two DEF files have different units or die areas")
added = []
removed = []
nets = []
moved = set()
on_logic = set()
for name in sorted(set(before) | set(after)):
    old_pins, old_wires = before.get(name, ((), []))
    new_pins, new_wires = after.get(name, ((), []))
    if old_pins == new_pins and old_wires == new_wires:
        continue
    old_wires = collections.Counter(old_wires)
    new_wires = collections.Counter(new_wires)
    if old_pins == new_pins and old_wires == new_wires:
        continue
    nets.append(name)
    moved |= {cell.replace("\\", "") for cell, _ in set(old_pins) ^ set(new_pins) if cell != "PIN"}
    if not name.endswith("_low"):
        on_logic |= {cell.replace("\\", "") for cell, _ in new_pins}
    added += list((new_wires - old_wires).elements())
    removed += list((old_wires - new_wires).elements())
del before, after
if not nets:
    sys.exit("eco_picture: the two layouts have the same nets and wires")

# The cells whose pins changed net: spares taken into the logic, and the cells that take the new nets
missing = sorted(moved - set(cells))
if missing:
    sys.exit(f"eco_picture: no placement for {', '.join(missing)}")
# A changed spare that now sits on its tie net alone has been returned to the spares.
spares = sorted(name for name in moved if name.startswith("spare_") and name in on_logic)
returned = sorted(name for name in moved if name.startswith("spare_") and name not in on_logic)
rewired = sorted(name for name in moved if not name.startswith("spare_"))

# Changed wires as (state, layer, box); a via is a point with its layers
wires = []
for state, statements in (("old", removed), ("new", added)):
    for statement in statements:
        layers, box = statement_shape(statement, units_after)
        key = "via" if len(layers) > 1 else statement.split()[0]
        wires.append((state, key, db.DBox(*box)))
changed_box = db.DBox()
for _, _, box in wires:
    changed_box += box
if args.box:
    region = db.DBox(*args.box)
else:
    region = changed_box.enlarged(2.0, 2.0)

# Layout of the picture, in um with a 1 nm grid
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pgd_top_eco")
layer_of = {}


def layer(key):
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[key]


def cell_box(name):
    master, x, y, orient = cells[name]
    if master not in sizes:
        sys.exit(f"eco_picture: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def cell_key(name):
    if name in spares:
        return "spare"
    if name in returned:
        return "spare_returned"
    if name in rewired:
        return "rewired"
    return "spare_unused" if name.startswith("spare_") else "cell"


ALIGN = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight, "centre": db.HAlign.HAlignCenter}


def text_width(string, size):
    return 0.9 * size * len(string)


# Extent of the texts, for the canvas
extent = db.DBox()


def text(string, x, y, size, anchor="left", halo=False):
    global extent
    label = db.DText(string, db.DTrans(db.DVector(x, y)), size, -1)
    label.halign = ALIGN[anchor]
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layer("text")).insert(label)
    # The patch under the text is sized from an average glyph, because the view can't measure text.
    width = text_width(string, size)
    x1 = x + {"left": 0, "right": -width, "centre": -width / 2}[anchor]
    patch = db.DBox(x1 - 0.15 * size, y - 0.6 * size, x1 + width + 0.15 * size, y + 0.6 * size)
    extent += patch
    if halo:
        top.shapes(layer("halo")).insert(patch)


def line(x1, y1, x2, y2):
    top.shapes(layer("leader")).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.04 * font))


def panel(window, trans, wire, via):
    """Draws the cells and changed wires inside window, clipped to it and placed by trans.

    wire and via are drawn widths in um before the scaling. They are wider than the real wires
    (18 to 24 nm), so that the wires show at the scale of the picture.
    """
    count = collections.Counter()
    for name in cells:
        if PHYSICAL_ONLY.match(cells[name][0]):
            continue
        box = cell_box(name)
        if window.overlaps(box):
            key = cell_key(name)
            top.shapes(layer(key)).insert(trans * (box & window))
            count[key] += 1
    for state, key, box in wires:
        half = (via if key == "via" else wire) / 2
        if state == "old":
            half *= 1.8
        box = box.enlarged(half, half) & window
        if not box.empty():
            top.shapes(layer(key if state == "new" else f"old_{key}")).insert(trans * box)
    top.shapes(layer("frame")).insert(trans * window)
    return count


# Overview of the region, left, in place
font = 0.016 * region.height()
row = 1.6 * font
count = panel(region, db.DCplxTrans(), 0.14, 0.20)
outside = sum(1 for _, _, box in wires if not region.contains(box.center()))
if outside:
    print(f"eco_picture: {outside} of the changed wire statements lie outside the region")

# Magnified insets of the spare clusters and of the rewired cells, in a column right of the labels
insets = collections.defaultdict(list)
for name in spares + returned:
    insets[name.rsplit("_", 1)[0]].append(name)
for name in rewired:
    near = [group for group in insets if not group.startswith("spare_")
            and any(cell_box(other).enlarged(2.0, 2.0).overlaps(cell_box(name)) for other in insets[group])]
    insets[near[0] if near else name].append(name)
order = sorted(insets, key=lambda group: (not group.startswith("spare_"), -cell_box(insets[group][0]).center().y))
letters = {group: chr(65 + number) for number, group in enumerate(order)}


def overview_name(group):
    return f"{letters[group]}  {group if group.startswith('spare_') else ', '.join(insets[group])}"


gutter = region.right + 1.0 * font
column_x = gutter + max(text_width(overview_name(group), font) for group in order) + 2.0 * font
column_width = 48 * font
labels = []


def cluster_of(group):
    """The cells of an inset, the box around them and the window shown."""
    cluster_cells = insets[group]
    if group.startswith("spare_"):
        cluster_cells = [name for name in cells if name.startswith(group + "_")]
    cluster = db.DBox()
    for name in cluster_cells:
        cluster += cell_box(name)
    if group.startswith("spare_"):
        return cluster_cells, cluster, cluster.enlarged(0.7, 0.4)
    return cluster_cells, cluster, cluster.enlarged(0.6, 0.7)


def inset(group, x, top_y, scale, window):
    """Draws one inset from top_y down and returns its lower edge."""
    cluster_cells, cluster, _ = cluster_of(group)
    centre = cluster.center()
    inset_top = top_y
    trans = db.DCplxTrans(scale, 0, False, x - scale * window.left, inset_top - scale * window.top)
    panel(window, trans, 0.03, 0.04)

    if group.startswith("spare_"):
        # Used spares and the tie cell, named inside the inset on the nearer side
        sides = collections.defaultdict(list)
        for name in cluster_cells:
            if name in spares or name in returned or name.endswith("_tie"):
                box = trans * cell_box(name)
                sides[box.center().x >= (trans * centre).x].append((box.center().y, name, box))
        for right, named in sides.items():
            edge = (trans * window).right - 0.4 * font if right else (trans * window).left + 0.4 * font
            placed = []
            for y, name, box in sorted(named, reverse=True):
                if placed and placed[-1] - y < row:
                    y = placed[-1] - row
                placed.append(y)
                label = f"{name[len(group):]} {cells[name][0].split('_')[0]}"
                width = text_width(label, font) + 0.2 * font
                line(box.right if right else box.left, box.center().y, edge - width if right else edge + width, y)
                text(label, edge, y, font, "right" if right else "left", halo=True)
    else:
        # Rewired cells, named above, staggered where the names would touch
        text(letters[group], (trans * window).left + 0.4 * font, inset_top - 0.8 * font, font, halo=True)
        taken = []
        for name in sorted(cluster_cells, key=lambda name: cell_box(name).left):
            box = trans * cell_box(name)
            label = name
            half = text_width(label, font) / 2 + 0.3 * font
            level = 0
            while any(other_level == level and abs(other_x - box.center().x) < half + other_half
                      for other_x, other_half, other_level in taken):
                level += 1
            taken.append((box.center().x, half, level))
            y = (trans * cluster).top + (1.5 + 1.3 * level) * font
            line(box.center().x, box.top, box.center().x, y - 0.5 * font)
            text(label, box.center().x, y, font, "centre", halo=True)

    # Where the inset lies in the overview
    top.shapes(layer("window")).insert(window.enlarged(0.3, 0.3))
    labels.append((window.center().y, overview_name(group), window.right + 0.3, window.center().y))
    return inset_top - scale * window.height()


# Spare clusters one under another, the rewired cells side by side below them
# The spare insets are as wide as the column, the others share one scale.
column_top = region.top
for group in [group for group in order if group.startswith("spare_")]:
    window = cluster_of(group)[2]
    scale = min(15.0, column_width / window.width())
    window = window.enlarged((column_width / scale - window.width()) / 2, 0)
    centre = window.center()
    text(f"{letters[group]}  {group} at ({centre.x:.1f}, {centre.y:.1f}) um, {scale:.0f}:1",
         column_x, column_top - 0.8 * font, font)
    column_top = inset(group, column_x, column_top - 1.7 * font, scale, window) - 0.4 * font
others = [group for group in order if not group.startswith("spare_")]
if others:
    windows = [cluster_of(group)[2] for group in others]
    gap = 1.5 * font
    scale = min(15.0, (column_width - gap * (len(others) - 1)) / sum(window.width() for window in windows))
    text(", ".join(f"{letters[group]} at ({window.center().x:.1f}, {window.center().y:.1f}) um"
                   for group, window in zip(others, windows)) + f", {scale:.0f}:1", column_x, column_top - 0.8 * font, font)
    column_top -= 1.7 * font
    x = column_x
    bottoms = []
    for group, window in zip(others, windows):
        bottoms.append(inset(group, x, column_top, scale, window))
        x += scale * window.width() + gap
    column_top = min(bottoms) - 0.4 * font

# Labels of the overview in the gutter, pushed apart where they would overlap
placed = []
for y, label, x, target in sorted(labels, reverse=True):
    if placed and placed[-1] - y < row:
        y = placed[-1] - row
    placed.append(y)
    line(x, target, gutter + 0.2 * font, y)
    text(label, gutter + 0.4 * font, y, font, halo=True)

# Legend under the insets, in two columns
swatch = 1.0 * font
drawn = {key for state, key, _ in wires if state == "new"}
entries = [("spare", "spare cell used")]
entries += [("spare_returned", "spare tied back")] if returned else []
entries += [
           ("rewired", "cell with a pin rewired"),
           ("spare_unused", "spare cell left unused"),
           ("cell", "other cell"),
           ("old_M2", "wire or via removed")]
entries += [(metal, f"{metal} wire added") for metal, _ in METALS if metal in drawn]
entries += [("via", "via added (V1 to V3)")]
rows = (len(entries) + 1) // 2
legend_y = column_top - 1.2 * font
for position, (key, label) in enumerate(entries):
    x = column_x + (position // rows) * column_width / 2
    y = legend_y - (position % rows) * row
    top.shapes(layer(key)).insert(db.DBox(x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2))
    text(label, x + 1.6 * swatch + 0.6 * font, y, font)
note_y = legend_y - rows * row - 0.3 * font
notes = [f"{len(nets)} nets changed, {len(added)} wire and via statements added and {len(removed)} removed.",
         "Wires are drawn wider than they are, 0.14 um in the overview and 0.03 um in the insets."]
for position, note in enumerate(notes):
    text(note, column_x, note_y - position * row, 0.8 * font)

# Title
title = args.title
text(title, region.left, region.top + 2.7 * font, 1.2 * font)
text(f"x {region.left:.1f} to {region.right:.1f} um, y {region.bottom:.1f} to {region.top:.1f} um; "
     f"before {args.before}, after {args.after}", region.left, region.top + 1.1 * font, 0.8 * font)
canvas = (extent + region + db.DBox(column_x, region.top, column_x + column_width, region.top)).enlarged(
    0.5 * font, 0.5 * font)

# Drawing styles, each layer over the ones before it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", str(FONT))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()


def style(key, fill, frame=None, pattern=0, width=1, dashes=None):
    node = lay.LayerPropertiesNode()
    if dashes is not None:
        node.line_style = dashes
    node.source = f"{layout.get_info(layer(key)).layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    node.transparent = pattern != 0
    view.insert_layer(view.end_layers(), node)


style("cell", 0xF4F4F4, 0xCFCFCF)
style("spare_unused", 0xFCE9C8, 0xD9A441)
style("spare", 0xF5B041, 0x8A4F00, width=2)
style("spare_returned", 0xFCE9C8, 0x8A4F00, width=2)
style("rewired", 0x9ECAE1, 0x1F4E79, width=2)
for metal, colour in METALS:
    style(metal, colour)
style("via", 0x202020, 0x000000)

# Removed wires go over the added ones as dashed outlines, because a stub is often rerouted
# on the same track and would be hidden under it.
dashed = view.add_line_style("dashed", "***...")
for key in ["via"] + [metal for metal, _ in METALS]:
    style(f"old_{key}", 0x303030, pattern=1, width=2, dashes=dashed)
style("frame", 0x000000, pattern=1)
style("window", 0x000000, pattern=1, width=2)
style("leader", 0x505050)
style("halo", 0xFFFFFF)
style("text", 0x000000, width=0)

# Render
view.max_hier()
height = int(round(args.width * canvas.height() / canvas.width()))
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, canvas, False)
print(f"eco_picture: {len(nets)} nets changed, {len(added)} wire statements added and {len(removed)} removed, "
      f"spares used {' '.join(spares)}, cells rewired {' '.join(rewired)}, "
      f"{sum(count.values()):,} cells in the region, {args.width}x{height} px in {args.out}")
