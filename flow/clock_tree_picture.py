#!/usr/bin/env python3
# Clock tree picture of the routed pgd_top: the clock gates and the registers each one feeds

import argparse
import glob
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--title", default="")
args = parser.parse_args()

# Clock ports with the marker of their gates, the colour of their free registers and of their trunk
CLOCKS = {
    "clk": {"marker": "square", "free": 0x000000, "trunk": 0x6E6E6E},
    "pclk": {"marker": "diamond", "free": 0x808080, "trunk": 0xA0825A},
}
GATE_COLOURS = [
    0xE69F00, 0x0072B2, 0x009E73, 0x9467BD, 0xE41A1C, 0x56B4E9, 0xCC79A7,
    0x8C564B, 0xC9B200, 0x17BECF, 0xD55E00, 0x7FBF3F, 0x1F3A93, 0xFF6F91,
]
FONT = 6

GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDFH|ASYNC)|DFF")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")

MACROS = {
    "u_ssb.u_re0.u_macro": "RE buffer 0",
    "u_ssb.u_re1.u_macro": "RE buffer 1",
    "u_ssb.u_loop.u_macro": "loop state",
    "u_pager.u_dec.u_app_mem.u_app0.u_macro": "APP 0",
    "u_pager.u_dec.u_app_mem.u_app1.u_macro": "APP 1",
    "u_pager.u_dec.u_cn_mem.u_cn0.u_macro": "check-node 0",
    "u_pager.u_dec.u_cn_mem.u_cn1.u_macro": "check-node 1",
}


def fail(message):
    sys.exit(f"clock_tree_picture: {message}")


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
if not sizes:
    fail(f"no LEF in {args.lef_dir}")

# DEF: die, components, pins and net connections
design = "pgd_top"
dbu = 1000.0
die = None
cells = {}
ports = {}
nets = {}
section = None
finished = False
port = None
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
            if section == "NETS":
                finished = True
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
                port = words[1].replace("\\", "")
                ports[port] = None
            elif head == "+" and words[1] in ("PLACED", "FIXED"):
                ports[port] = (float(words[3]) / dbu, float(words[4]) / dbu)

        elif section == "NETS":
            # Only the connection list of a net is read, up to its first property.
            if head == "-":
                connections = nets.setdefault(words[1].replace("\\", ""), [])
                listed = line.split("+", 1)[0]
                listed = listed[listed.index(words[1]) + len(words[1]):]
            elif reading:
                listed = line.split("+", 1)[0]
            else:
                continue
            connections.extend((name.replace("\\", ""), terminal) for name, terminal in point.findall(listed))
            reading = "+" not in line and not line.rstrip().endswith(";")

if die is None or not cells or not finished:
    fail(f"no die area, components or complete NETS section in {args.def_file}")
missing = sorted({cell[0] for cell in cells.values()} - set(sizes))
if missing:
    fail(f"no LEF size for {', '.join(missing[:5])}")
for name in MACROS:
    if name not in cells:
        fail(f"no macro {name}")

net_at = {}
for net, connections in nets.items():
    for connection in connections:
        net_at[connection] = net

# Trace each clock from its port, through buffers and inverters, down to gates, registers and macros.
# Every gate starts a group of its own, so a gate below another gate belongs to the outer group's tree
# and not to its registers.
groups = {}
buffers = []
other_sinks = []
reached = {}
edges = []


def new_group(name, clock, above):
    groups[name] = {"clock": clock, "above": above, "registers": [], "macros": [], "buffers": 0}


for clock in CLOCKS:
    if ports.get(clock) is None:
        fail(f"no placed port {clock} in PINS")
    root = net_at.get(("PIN", clock))
    if root is None:
        fail(f"no net on port {clock}")
    new_group(clock, clock, None)
    pending = [(root, clock, "PIN " + clock)]
    visited = set()
    while pending:
        net, owner, driver = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, terminal in nets[net]:
            if name == "PIN" or name not in cells:
                continue
            master = cells[name][0]
            if (BUFFER.match(master) and terminal == "Y") or (GATE.match(master) and terminal == "GCLK"):
                continue
            if BUFFER.match(master) and terminal == "A":
                buffers.append((name, owner, clock))
                groups[owner]["buffers"] += 1
                edges.append((driver, name, owner))
                if (name, "Y") in net_at:
                    pending.append((net_at[(name, "Y")], owner, name))
            elif GATE.match(master) and terminal == "CLK":
                new_group(name, clock, owner)
                edges.append((driver, name, owner))
                if (name, "GCLK") in net_at:
                    pending.append((net_at[(name, "GCLK")], name, name))
            elif REGISTER.search(master) and terminal == "CLK":
                groups[owner]["registers"].append(name)
                reached[name] = owner
            elif name in MACROS and terminal == "clk":
                groups[owner]["macros"].append(name)
                reached[name] = owner
            else:
                other_sinks.append((clock, name, terminal))

gates = [name for name in groups if name not in CLOCKS]
if not gates:
    fail("no clock gate on any clock")
registers = [name for name, cell in cells.items() if REGISTER.search(cell[0])]
unclocked = [name for name in registers + list(MACROS) if name not in reached]
if unclocked:
    fail(f"reached by no clock: {len(unclocked):,} registers or macros, such as {', '.join(unclocked[:3])}")


def short(name):
    return re.sub(r"\.u_icg$", "", name)


# Table
gates.sort(key=lambda name: (list(CLOCKS).index(groups[name]["clock"]), short(name)))
width = max(len(short(name)) for name in gates)
print(f"{'gate':<{width}}  clock  {'fed from':<{width}}  registers  {'macro':<12}  buffers")
for name in gates:
    group = groups[name]
    roles = ", ".join(MACROS[macro] for macro in group["macros"]) or "-"
    print(f"{short(name):<{width}}  {group['clock']:<5}  {short(group['above']):<{width}}  "
          f"{len(group['registers']):>9,}  {roles:<12}  {group['buffers']:>7}")
for clock in CLOCKS:
    group = groups[clock]
    count = sum(groups[name]["clock"] == clock for name in gates)
    print(f"{clock}: {count} gates, {len(group['registers']):,} free-running registers, "
          f"{group['buffers']} buffers above the gates")
if other_sinks:
    print(f"other clock sinks: {len(other_sinks)}, such as "
          + ", ".join(f"{name} {terminal} ({clock})" for clock, name, terminal in other_sinks[:3]))

# Layout of the picture, in um with a 1 nm grid
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pgd_top_clock_tree")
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


def centre(name):
    return cell_box(cells[name]).center()


ALIGN = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight, "centre": db.HAlign.HAlignCenter}


def text_width(string, size):
    return 0.9 * size * len(string)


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


def square(p, size):
    return db.DBox(p.x - size / 2, p.y - size / 2, p.x + size / 2, p.y + size / 2)


def marker(shape, x, y, size):
    if shape == "square":
        return db.DPolygon(square(db.DPoint(x, y), size))
    half = 0.65 * size
    return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)])


die_x1, die_y1, die_x2, die_y2 = die
die_width = die_x2 - die_x1
die_height = die_y2 - die_y1
font = 0.022 * die_height
dot = 0.0028 * die_width
gate_size = 0.016 * die_width
line = 0.0022 * die_width

# Span of each group with its gate, for the colours
span_of = {}
for name in gates:
    span = db.DBox(centre(name), centre(name))
    for register in groups[name]["registers"]:
        span += centre(register)
    for macro in groups[name]["macros"]:
        span += cell_box(cells[macro])
    span_of[name] = span.enlarged(0.03 * die_width, 0.03 * die_width)

# Colours by greedy choice, biggest group first, so that groups whose spans touch differ
colour_of = {}
for name in sorted(gates, key=lambda name: -len(groups[name]["registers"])):
    near = {colour_of[other] for other in colour_of if span_of[other].overlaps(span_of[name])}
    used = defaultdict(int)
    for colour in colour_of.values():
        used[colour] += 1
    free = [colour for colour in GATE_COLOURS if colour not in near] or GATE_COLOURS
    colour_of[name] = min(free, key=lambda colour: (used[colour], GATE_COLOURS.index(colour)))
number_of = {name: position for position, name in enumerate(gates, 1)}

# Places of the gate markers, kept clear of labels
taken = []
for name in gates:
    taken.append(square(centre(name), gate_size))

# Macros, hatched in the colour of their gate
for name, role in MACROS.items():
    area = cell_box(cells[name])
    top.shapes(layer("macro")).insert(area)
    top.shapes(layer(f"macro_{reached[name]}")).insert(area)
    middle = area.center()
    if area.height() > 2 * area.width():
        text(role, middle.x, middle.y, font, "centre", rotate=True, halo=True)
    elif area.width() > text_width(role, font):
        text(role, middle.x, middle.y, font, "centre", halo=True)
    else:
        # The loop state macro is too small for its label, which goes beside it, or above it where its gate sits.
        size = 0.85 * font
        x, y = area.right + 0.6 * font, middle.y
        label = db.DBox(x, y - 0.6 * size, x + text_width(role, size), y + 0.6 * size)
        if any(label.overlaps(other) for other in taken):
            x, y = area.left, area.top + 0.9 * size
            label = db.DBox(x, y - 0.6 * size, x + text_width(role, size), y + 0.6 * size)
        text(role, x, y, size, "left", halo=True)
        taken.append(label)

# Registers as dots in the colour of their gate, black or grey where free-running
for name, group in groups.items():
    for register in group["registers"]:
        top.shapes(layer(f"dots_{name}")).insert(square(centre(register), dot))

# Each tree as lines from driver to buffer or gate, in the colour of the clock or gate above it
for driver, sink, owner in edges:
    clock = groups[owner]["clock"]
    start = db.DPoint(*ports[clock]) if driver.startswith("PIN ") else centre(driver)
    if owner in CLOCKS:
        top.shapes(layer(f"trunk_{clock}")).insert(db.DPath([start, centre(sink)], line))
    else:
        top.shapes(layer(f"tree_{owner}")).insert(db.DPath([start, centre(sink)], 0.5 * line))
for name, owner, clock in buffers:
    if owner == clock:
        top.shapes(layer(f"trunk_{clock}")).insert(square(centre(name), 0.5 * gate_size))

# Macros fed by a gate get a line from it
for name in gates:
    for macro in groups[name]["macros"]:
        top.shapes(layer(f"tree_{name}")).insert(db.DPath([centre(name), cell_box(cells[macro]).center()], line))

top.shapes(layer("die")).insert(db.DBox(die_x1, die_y1, die_x2, die_y2))

# Gates with their numbers
die_box = db.DBox(die_x1, die_y1, die_x2, die_y2)
for name in gates:
    p = centre(name)
    shape = CLOCKS[groups[name]["clock"]]["marker"]
    top.shapes(layer(f"gate_{name}")).insert(marker(shape, p.x, p.y, gate_size))
    top.shapes(layer("gate_frame")).insert(marker(shape, p.x, p.y, gate_size))
for name in gates:
    p = centre(name)
    label = str(number_of[name])
    width = text_width(label, font)
    gap = 0.7 * gate_size
    # First free place of right, left, below and above the marker, inside the die where it can be
    places = []
    for dx, dy, anchor in ((gap, 0, "left"), (-gap, 0, "right"), (0, -gap - 0.6 * font, "centre"),
                           (0, gap + 0.6 * font, "centre")):
        x, y = p.x + dx, p.y + dy
        x1 = {"left": x, "right": x - width, "centre": x - width / 2}[anchor]
        places.append((x, y, anchor, db.DBox(x1, y - 0.6 * font, x1 + width, y + 0.6 * font)))
    inside = [place for place in places if die_box.contains(place[3].p1) and die_box.contains(place[3].p2)]
    free = [place for place in inside + places if not any(place[3].overlaps(other) for other in taken)]
    x, y, anchor, area = (free or inside or places)[0]
    taken.append(area)
    text(label, x, y, font, anchor, halo=True)

# Clock ports as ticks outside the die
tick = 0.03 * die_width
for clock in CLOCKS:
    x, y = ports[clock]
    west = x - die_x1 < die_x2 - x
    edge = die_x1 if west else die_x2
    top.shapes(layer(f"trunk_{clock}")).insert(box(edge, y - line, edge + (-tick if west else tick), y + line))
    text(clock, edge - tick - 0.4 * font if west else edge + tick + 0.4 * font, y, font, "right" if west else "left")

# Legend below the die, gates first and then what each clock leaves free
entries = []
for name in gates:
    group = groups[name]
    fed = ", ".join(MACROS[macro] for macro in group["macros"])
    if group["registers"] or not fed:
        fed = f"{len(group['registers']):,} registers" + (f", {fed}" if fed else "")
    if group["above"] not in CLOCKS:
        fed += f", below {number_of[group['above']]}"
    entries.append((f"gate_{name}", CLOCKS[group["clock"]]["marker"], f"{number_of[name]} {short(name)}, {fed}"))
for clock in CLOCKS:
    group = groups[clock]
    entries.append((f"dots_{clock}", "dot", f"{clock} free-running, {len(group['registers']):,} registers"))
    entries.append((f"trunk_{clock}", "square", f"{clock} tree above the gates, {group['buffers']} buffers"))
rows = (len(entries) + 1) // 2
row_height = 1.6 * font
canvas_x1 = die_x1 - tick - 1.5 * font - max(text_width(clock, font) for clock in CLOCKS)
column_x = [canvas_x1 + 0.5 * font]
for column in range(2):
    labels = [label for _, _, label in entries[column * rows:(column + 1) * rows]]
    column_x.append(column_x[-1] + 3.5 * font + max(text_width(label, font) for label in labels))
canvas_x2 = max(die_x2 + tick + 1.5 * font + max(text_width(clock, font) for clock in CLOCKS), column_x[2])
legend_y = die_y1 - 1.8 * font
for position, (key, shape, label) in enumerate(entries):
    x = column_x[position // rows]
    y = legend_y - (position % rows) * row_height
    swatch_x = x + 0.6 * font
    if shape == "dot":
        for dx, dy in ((-0.3, -0.25), (0.3, -0.25), (0, 0.3)):
            top.shapes(layer(key)).insert(db.DBox(swatch_x + (dx - 0.2) * font, y + (dy - 0.2) * font,
                                                  swatch_x + (dx + 0.2) * font, y + (dy + 0.2) * font))
    else:
        top.shapes(layer(key)).insert(marker(shape, swatch_x, y, 0.9 * font))
        if key.startswith("gate_"):
            top.shapes(layer("gate_frame")).insert(marker(shape, swatch_x, y, 0.9 * font))
    text(label, x + 1.6 * font, y, font, "left")

caption = f"{design}, clock gates and the registers they feed, die {die_width:.3f} x {die_height:.3f} um"
if args.title:
    caption += f", {args.title}"
caption_y = legend_y - rows * row_height - 0.3 * font
text(caption, canvas_x1 + 0.5 * font, caption_y, font, "left")
canvas_y1 = caption_y - 1.2 * font
canvas = db.DBox(canvas_x1, canvas_y1, canvas_x2, die_y2 + 1.5 * font)

# Drawing styles, each layer over the ones before it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", str(FONT))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()
hatch = view.add_stipple("macro", "\n".join("." * row + "*" + "." * (7 - row) for row in range(8)))


def darker(colour):
    return sum(int(((colour >> shift) & 0xFF) * 0.65) << shift for shift in (16, 8, 0))


def style(key, fill, frame=None, pattern=0, width=1):
    if key not in layer_of:
        return
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer(key)).layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    node.transparent = pattern != 0
    view.insert_layer(view.end_layers(), node)


style("macro", 0xF4F4F4, 0x202020, width=2)
for name in gates:
    style(f"macro_{name}", colour_of[name], pattern=hatch)
for clock, look in CLOCKS.items():
    style(f"dots_{clock}", look["free"])
for name in gates:
    style(f"dots_{name}", colour_of[name])
for name in gates:
    style(f"tree_{name}", darker(colour_of[name]))
for clock, look in CLOCKS.items():
    style(f"trunk_{clock}", look["trunk"])
style("die", 0x000000, pattern=1)
for name in gates:
    style(f"gate_{name}", colour_of[name])
style("gate_frame", 0x000000, pattern=1, width=2)
style("halo", 0xFFFFFF)
style("text", 0x000000, width=0)

# Render
view.max_hier()
height = int(round(args.width * canvas.height() / canvas.width()))
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, canvas, False)
print(f"clock_tree_picture: {len(gates)} gates, {len(reached):,} registers and macros on "
      f"{len(CLOCKS)} clocks, {args.width}x{height} px in {args.out}")
