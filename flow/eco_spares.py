#!/usr/bin/env python3
"""Spare cells within reach of an ECO's cone in a routed DEF, by type, free or in use.

A spare is free while every input pin sits on its cluster's tie net and its output is open.
Reach is measured from the cone's cells (the middle of their placed origins), in microns of
Manhattan distance.
"""

import argparse
import collections
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", components, re.M):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    pins = collections.defaultdict(dict)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets, re.M):
        net = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if instance != "PIN":
                pins[instance.replace("\\", "")][pin] = net
    return places, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--cone", nargs="+", required=True, help="instances of the cone")
    parser.add_argument("--reach", type=float, default=20.0, help="um, Manhattan")
    args = parser.parse_args()

    places, pins = read_def(args.def_file)
    missing = [name for name in args.cone if name not in places]
    if missing:
        print(f"eco_spares FAILED: cone cells not in the DEF: {' '.join(missing)}")
        sys.exit(1)
    xs = sorted(places[name][1] for name in args.cone)
    ys = sorted(places[name][2] for name in args.cone)
    centre = (xs[len(xs) // 2], ys[len(ys) // 2])

    rows = []
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_") or master.startswith("TIELO"):
            continue
        distance = abs(x - centre[0]) + abs(y - centre[1])
        if distance > args.reach:
            continue
        cluster = name.rsplit("_", 1)[0]
        connections = pins.get(name, {})
        tie = f"{cluster}_low"
        inputs = [net for pin, net in connections.items() if pin != "Y"]
        free = all(net == tie for net in inputs) and "Y" not in connections
        rows.append((master.split("_ASAP7")[0], name, distance, "free" if free else "in use"))

    print(f"cone centre {centre[0]:.2f},{centre[1]:.2f} um, reach {args.reach:.0f} um")
    print(f"{'type':<10} {'spare':<28} {'um':>6}  state")
    for master, name, distance, state in sorted(rows, key=lambda row: (row[0], row[2])):
        print(f"{master:<10} {name:<28} {distance:6.1f}  {state}")
    counts = collections.Counter((row[0], row[3]) for row in rows)
    print("by type: " + ", ".join(f"{master} {counts[(master, 'free')]} free {counts[(master, 'in use')]} in use"
                                  for master in sorted({row[0] for row in rows})))


if __name__ == "__main__":
    main()
