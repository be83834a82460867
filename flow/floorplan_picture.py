#!/usr/bin/env python3
# Floorplan picture of the routed pgd_top, with its units, macros, M7 bands and pins

import argparse
import glob
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--bands", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--title", default="")
parser.add_argument("--congestion", help="global route congestion report, whose GCells are marked")
args = parser.parse_args()

# Units by instance name, first match wins
UNITS = [
    ("lanes", r"u_pager\.u_dec\.g_lane\[", "decoder lanes", 0xE69F00),
    ("qsn", r"u_pager\.u_dec\.(u_qsn|u_rotation)\.", "QSN and rotation", 0xCC79A7),
    ("control", r"u_pager\.u_dec\.", "decoder control, memory ports", 0xF0E442),
    ("paging", r"u_pager\.", "paging chain", 0x009E73),
    ("ssb", r"u_ssb\.", "SSB engine", 0x0072B2),
    ("apb", r"u_apb\.", "APB", 0xD55E00),
    ("clock", r"clkbuf_", "clock tree buffers", 0x303030),
]
OTHER_COLOUR = 0xB8B8B8
FONT = 6
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

MACROS = {
    "u_ssb.u_re0.u_macro": ("RE buffer 0", "u_re0"),
    "u_ssb.u_re1.u_macro": ("RE buffer 1", "u_re1"),
    "u_ssb.u_loop.u_macro": ("loop state", "u_loop"),
    "u_pager.u_dec.u_app_mem.u_app0.u_macro": ("APP 0", "u_app0"),
    "u_pager.u_dec.u_app_mem.u_app1.u_macro": ("APP 1", "u_app1"),
    "u_pager.u_dec.u_cn_mem.u_cn0.u_macro": ("check-node 0", "u_cn0"),
    "u_pager.u_dec.u_cn_mem.u_cn1.u_macro": ("check-node 1", "u_cn1"),
}

PIN_GROUPS = [
    ("fe_re", r"fe_re_", "fe_re_*", 0x8B1A1A),
    ("fe_corr", r"fe_corr_", "fe_corr_*", 0xD9822B),
    ("clock", r"(clk|rst_n|pclk|presetn)$", None, 0x000000),
    ("llr", r"llr_", "llr_*", 0x1E6B3A),
    ("scan", r"(scan_|test_mode)", "scan_*, test_mode", 0x6A3D9A),
    ("dec", r"dec_", "dec_*", 0x1E6B3A),
    ("apb", r"apb_", "apb_*", 0x1F4E9A),
]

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

# DEF: die, components, pins and net connections
design = "pgd_top"
dbu = 1000.0
die = None
cells = {}
pins = []
nets = []
section = None
pin = None
connections = None
reading = False
point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

with open(args.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "DESIGN":
                design = words[1]
            elif head == "UNITS":
                dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                die = [value / dbu for value in numbers[:4]]
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            continue
        if head == "END":
            if section == "NETS" and connections is not None:
                nets.append(connections)
            if section == "NETS":
                break
            section = None
            continue

        if section == "COMPONENTS":
            if head == "-":
                name = words[1].replace("\\", "")
                master = words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status) + 1
                    cells[name] = [master, float(words[at + 1]) / dbu, float(words[at + 2]) / dbu, words[at + 4]]

        elif section == "PINS":
            if head == "-":
                pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words, "rect": None, "at": None}
                pins.append(pin)
            elif head == "+" and words[1] == "LAYER" and pin["rect"] is None:
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                pin["rect"] = numbers[:4]
            elif head == "+" and words[1] in ("PLACED", "FIXED"):
                pin["at"] = (float(words[3]) / dbu, float(words[4]) / dbu)

        elif section == "NETS":
            # Only the connection list of a net is read, up to its first property.
            if head == "-":
                if connections is not None:
                    nets.append(connections)
                connections = [words[1]]
                listed = line.split("+", 1)[0]
                reading = "+" not in line and not line.rstrip().endswith(";")
                connections.extend(point.findall(listed[listed.index(words[1]) + len(words[1]):]))
            elif reading:
                listed = line.split("+", 1)[0]
                connections.extend(point.findall(listed))
                reading = "+" not in line and not line.rstrip().endswith(";")

if die is None or not cells:
    sys.exit(f"floorplan_picture: no die area or components in {args.def_file}")
missing = sorted({cell[0] for cell in cells.values()} - set(sizes))
if missing:
    sys.exit(f"floorplan_picture: no LEF size for {', '.join(missing[:5])}")

# Units of the registers and other named cells
unit_of = {}
for name, cell in cells.items():
    if PHYSICAL_ONLY.match(cell[0]) or name in MACROS:
        continue
    unit_of[name] = None
    for key, pattern, *_ in UNITS:
        if re.match(pattern, name):
            unit_of[name] = key
            break

# Synthesis gives the logic flat names. Each such cell takes the unit that most of its neighbours
# on small nets belong to, spreading out from the named registers round by round. Scan connections
# are left out, because the chains are stitched by location across units.
neighbours = defaultdict(list)
for connection in nets:
    if connection[0].startswith("clknet"):
        continue
    members = [name.replace("\\", "") for name, terminal in connection[1:]
               if name != "PIN" and terminal not in ("SI", "SE")]
    members = [name for name in members if name in unit_of]
    if 2 <= len(members) <= 48:
        weight = 1.0 / (len(members) - 1)
        for name in members:
            neighbours[name].append((members, weight))

open_cells = [name for name, unit in unit_of.items() if unit is None]
while open_cells:
    decided = {}
    for name in open_cells:
        score = defaultdict(float)
        for members, weight in neighbours[name]:
            for other in members:
                unit = unit_of[other]
                if other != name and unit is not None:
                    score[unit] += weight
        if score:
            decided[name] = max(score, key=score.get)
    if not decided:
        break
    unit_of.update(decided)
    open_cells = [name for name in open_cells if name not in decided]

# A DEF without the hierarchy in its names would give a grey picture.
traced = sum(unit is not None for unit in unit_of.values())
if traced < 0.5 * len(unit_of):
    sys.exit(f"floorplan_picture: only {traced:,} of {len(unit_of):,} cells traced to a unit")

# Layout of the picture, in um with a 1 nm grid
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pgd_top_floorplan")
layer_of = {}


def layer(key):
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[key]


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def cell_box(cell):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return box(x, y, x + width, y + height)


ALIGN = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight, "centre": db.HAlign.HAlignCenter}


def text(string, x, y, size, anchor="left", rotate=False, halo=False):
    turn = db.DTrans.R90 if rotate else db.DTrans.R0
    label = db.DText(string, db.DTrans(turn, db.DVector(x, y)), size, -1)
    label.halign = ALIGN[anchor]
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layer("text")).insert(label)
    if halo:
        # The patch under the text is sized from an average glyph, because the view can't measure text.
        width = text_width(string, size)
        x1 = {"left": 0, "right": -width, "centre": -width / 2}[anchor]
        patch = db.DBox(x1 - 0.2 * size, -0.65 * size, x1 + width + 0.2 * size, 0.65 * size)
        top.shapes(layer("halo")).insert(db.DTrans(turn, db.DVector(x, y)) * patch)


def text_width(string, size):
    return 0.9 * size * len(string)


die_x1, die_y1, die_x2, die_y2 = die
die_width = die_x2 - die_x1
die_height = die_y2 - die_y1
font = 0.022 * die_height

# Cells
count = defaultdict(int)
for name, unit in unit_of.items():
    key = unit or "other"
    top.shapes(layer(key)).insert(cell_box(cells[name]))
    count[key] += 1

# Macros with their role
for name, (role, instance) in MACROS.items():
    if name not in cells:
        sys.exit(f"floorplan_picture: no macro {name}")
    area = cell_box(cells[name])
    top.shapes(layer("macro")).insert(area)
    centre = area.center()
    if area.height() > 2 * area.width():
        text(role, centre.x - 0.5 * font, centre.y, font, "centre", rotate=True, halo=True)
        text(instance, centre.x + 0.8 * font, centre.y, 0.85 * font, "centre", rotate=True, halo=True)
    elif area.width() > 4 * font:
        text(role, centre.x, centre.y + 0.6 * font, font, "centre", halo=True)
        text(instance, centre.x, centre.y - 0.8 * font, 0.85 * font, "centre", halo=True)
    else:
        # The loop state macro is too small for its label, which goes beside it.
        text(f"{role} ({instance})", area.right + 0.6 * font, centre.y, 0.85 * font, "left", halo=True)

# M7 bands kept for the top
bands = []
with open(args.bands) as stream:
    for line in stream:
        if line.strip() and not line.startswith("#"):
            x1, x2 = (float(value) for value in line.split()[:2])
            bands.append((x1, x2))
if not bands:
    sys.exit(f"floorplan_picture: no bands in {args.bands}")
for number, (x1, x2) in enumerate(bands, 1):
    top.shapes(layer("band")).insert(box(x1, die_y1, x2, die_y2))
    text(str(number), (x1 + x2) / 2, die_y2 + 1.1 * font, 0.9 * font, "centre")

top.shapes(layer("die")).insert(db.DBox(die_x1, die_y1, die_x2, die_y2))

# GCells over the global router's capacity, enlarged so that they show at this scale
hot_spots = []
if args.congestion:
    with open(args.congestion) as stream:
        for line in stream:
            found = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                hot_spots.append(tuple(float(value) for value in found.groups()))
    margin = 0.006 * die_width
    for x1, y1, x2, y2 in hot_spots:
        top.shapes(layer("congestion")).insert(box(x1 - margin, y1 - margin, x2 + margin, y2 + margin))

# Pins as ticks outside the die, one colour and label a bus
tick = 0.035 * die_width
pin_rows = defaultdict(list)
for pin in pins:
    if pin["special"] or pin["at"] is None:
        continue
    x, y = pin["at"]
    west = x - die_x1 < die_x2 - x
    group = next((key for key, pattern, *_ in PIN_GROUPS if re.match(pattern, pin["name"])), "other")
    thickness = max(0.3, pin["rect"][3] - pin["rect"][1] if pin["rect"] else 0.3)
    edge = die_x1 if west else die_x2
    top.shapes(layer(f"pin_{group}")).insert(box(edge, y - thickness / 2, edge + (-tick if west else tick), y + thickness / 2))
    pin_rows[(group, west)].append((y, pin["name"]))

pin_labels = []
for (group, west), rows in pin_rows.items():
    label = next((label for key, _, label, _ in PIN_GROUPS if key == group), None)
    if label is None:
        label = ", ".join(name for _, name in sorted(rows, reverse=True))
    middle = (min(rows)[0] + max(rows)[0]) / 2
    if west:
        text(label, die_x1 - tick - 0.5 * font, middle, font, "right")
    else:
        text(label, die_x2 + tick + 0.5 * font, middle, font, "left")
    pin_labels.append((west, label))

text("west", die_x1 - tick / 2, die_y2 + 1.1 * font, font, "centre")
text("east", die_x2 + tick / 2, die_y2 + 1.1 * font, font, "centre")

# Legend below the die
entries = [(key, f"{label}, {count[key]:,} cells") for key, _, label, _ in UNITS]
entries.append(("other", f"not traced to a unit, {count['other']:,} cells"))
entries.append(("macro", "SRAM macro"))
entries.append(("band", f"M7 band kept for the top ({len(bands)}, full height)"))
if args.congestion:
    entries.append(("congestion", f"GCell over the global router's capacity ({len(hot_spots)})"))
columns = 2
row_height = 1.8 * font
swatch = 1.2 * font
canvas_x1 = die_x1 - tick - font - max(text_width(label, font) for west, label in pin_labels if west)
canvas_x2 = die_x2 + tick + font + max(text_width(label, font) for west, label in pin_labels if not west)
column_width = (canvas_x2 - canvas_x1) / columns
legend_y = die_y1 - 2.0 * font
for position, (key, label) in enumerate(entries):
    x = canvas_x1 + 0.5 * font + (position % columns) * column_width
    y = legend_y - (position // columns) * row_height
    swatch_box = db.DBox(x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2)
    top.shapes(layer(key)).insert(swatch_box)
    if key == "band":
        top.shapes(layer("die")).insert(swatch_box)
    text(label, x + 1.6 * swatch + 0.6 * font, y, font, "left")

caption = f"{design}, die {die_width:.3f} x {die_height:.3f} um"
if args.title:
    caption += f", {args.title}"
caption_y = legend_y - ((len(entries) + columns - 1) // columns) * row_height - 0.3 * font
text(caption, canvas_x1 + 0.5 * font, caption_y, font, "left")
canvas_y1 = caption_y - 1.2 * font
canvas = db.DBox(canvas_x1, canvas_y1, canvas_x2, die_y2 + 2.0 * font)

# Drawing styles, each layer over the ones before it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", str(FONT))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()
hatch = view.add_stipple("band", "\n".join("." * row + "*" + "." * (7 - row) for row in range(8)))


def style(key, fill, frame=None, pattern=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer(key)).layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    node.transparent = pattern != 0
    view.insert_layer(view.end_layers(), node)


for key, _, _, colour in UNITS:
    style(key, colour)
style("other", OTHER_COLOUR)
style("macro", 0xF4F4F4, 0x202020, width=2)
style("band", 0x1A237E, 0x1A237E, pattern=hatch)
for key, _, _, colour in PIN_GROUPS:
    style(f"pin_{key}", colour)
style("pin_other", 0x000000)
style("die", 0x000000, pattern=1)
style("halo", 0xF4F4F4)
style("congestion", 0xD00000, 0xD00000, width=2)
style("text", 0x000000, width=0)

# Render
view.max_hier()
height = int(round(args.width * canvas.height() / canvas.width()))
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, canvas, False)
print(f"floorplan_picture: {len(unit_of):,} cells ({traced:,} traced to a unit), {len(MACROS)} macros, "
      f"{len(bands)} bands, {sum(len(rows) for rows in pin_rows.values())} pins, {args.width}x{height} px in {args.out}")
