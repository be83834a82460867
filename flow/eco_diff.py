#!/usr/bin/env python3
"""Wiring that an ECO changed, from the DEF before and after it.

Lists the nets whose connections or wires differ, the layers of the added and removed wire
statements, and the windows that hold them. The windows are those of the sign-off DRC sample:
the die cut into as many equal columns and rows as it has 10 um (28 by 18 here, 9.88 by 9.63 um,
as the sample's window clips show), counted from the lower left corner, column first.
"""

import argparse
import collections
import json
import re
import sys

WINDOW_UM = 10.0


def read_nets(path):
    """{net: (pins, [route statements])} of the NETS section, with the die area."""
    nets = {}
    units = None
    die = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = tuple(int(value) / units for value in box.groups())
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end]
    for entry in body.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        name = head.split()[1]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        statements = []
        for part in re.split(r"\s+NEW\s+", routing.strip()):
            part = " ".join(part.split())
            if part:
                statements.append(part)
        nets[name] = (pins, statements)
    return nets, units, die


def statement_shape(statement, units):
    """Layer names and the bounding box in um of one routing statement."""
    words = statement.split()
    layer = words[0]
    points = []
    last = [None, None]
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = [x, y]
        points.append((x, y))
    layers = {layer}
    via = re.search(r"\)\s+(\S+)$", statement)
    if via and not statement.endswith(")") and "RECT" not in statement:
        name = via.group(1)
        numbers = re.match(r"VIA(\d)(\d)", name)
        if numbers:
            lower, upper = int(numbers.group(1)), int(numbers.group(2))
            layers = {f"M{lower}", f"V{lower}", f"M{upper}"}
        else:
            layers = {layer, f"via:{name}"}
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return layers, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--json", help="file for the result")
    args = parser.parse_args()

    before, units, die = read_nets(args.before)
    after, units_after, die_after = read_nets(args.after)
    if (units, die) != (units_after, die_after):
        sys.exit("eco_diff: the two DEF files have different units or die areas")

    changed = {}
    layers = collections.Counter()
    windows = set()
    columns = int(-(-(die[2] - die[0]) // WINDOW_UM))
    rows = int(-(-(die[3] - die[1]) // WINDOW_UM))
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    for name in sorted(set(before) | set(after)):
        old_pins, old_wires = before.get(name, ((), []))
        new_pins, new_wires = after.get(name, ((), []))
        if old_pins == new_pins and collections.Counter(old_wires) == collections.Counter(new_wires):
            continue
        removed = collections.Counter(old_wires) - collections.Counter(new_wires)
        added = collections.Counter(new_wires) - collections.Counter(old_wires)
        record = {"pins_changed": old_pins != new_pins, "added": sum(added.values()),
                  "removed": sum(removed.values()), "layers": set()}
        for statement in list(removed.elements()) + list(added.elements()):
            shape_layers, box = statement_shape(statement, units)
            record["layers"] |= shape_layers
            layers.update(shape_layers)
            for column in range(int((box[0] - die[0]) // width), int((box[2] - die[0]) // width) + 1):
                for row in range(int((box[1] - die[1]) // height), int((box[3] - die[1]) // height) + 1):
                    windows.add((column, row))
        record["layers"] = sorted(record["layers"])
        changed[name] = record

    print(f"nets changed: {len(changed)}")
    for name, record in changed.items():
        print(f"  {name}: pins {'changed' if record['pins_changed'] else 'same'}, "
              f"{record['removed']} wire statements removed, {record['added']} added, "
              f"layers {' '.join(record['layers'])}")
    print(f"layers changed: {' '.join(sorted(layers))}")
    print(f"windows of {width:.2f} by {height:.2f} um holding changed wires ({len(windows)}, column row, "
          f"{columns} columns, {rows} rows): " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"nets": changed, "layers": sorted(layers),
                       "windows": sorted(windows), "columns": columns, "rows": rows,
                       "window_um": [round(width, 4), round(height, 4)]}, handle, indent=1)


if __name__ == "__main__":
    main()
