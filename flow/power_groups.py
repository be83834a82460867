#!/usr/bin/env python3
"""Sign-off's workload power of pgd_top by group, from its per-instance table and clock list."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flow/power_groups.py SIGNOFF_OUT")
    power = Path(sys.argv[1]) / "power"
    instances = power / "instances.tsv"
    clocks = power / "clocks.log"
    for path in (instances, clocks):
        if not path.is_file():
            sys.exit(f"power_groups: {path} is missing")

    clock_cells = set()
    for line in clocks.read_text().splitlines():
        words = line.split()
        if words[:2] == ["GROUP", "clock"] and len(words) == 3:
            clock_cells.add(words[2])
    if not clock_cells:
        sys.exit(f"power_groups: {clocks} lists no clock cells")

    parts = ("internal_w", "switching_w", "leakage_w", "total_w")
    groups = {name: [0.0] * 4 for name in ("clock", "registers", "logic", "SRAMs")}
    rows = instances.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", *parts]:
        sys.exit(f"power_groups: {instances} has an unknown header")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_groups: unparsed line in {instances}: {row}")
        name, cell = fields[:2]
        values = [float(value) for value in fields[2:]]
        if name in clock_cells:
            group = "clock"
        elif cell.startswith("fakeram"):
            group = "SRAMs"
        elif cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
            group = "registers"
        else:
            group = "logic"
        groups[group] = [total + value for total, value in zip(groups[group], values)]

    print("group      internal  switching  leakage    total   (mW)")
    for name, values in [*groups.items(), ("all", [sum(column) for column in zip(*groups.values())])]:
        print(f"{name:9s} " + " ".join(f"{value * 1e3:9.3f}" for value in values))


if __name__ == "__main__":
    main()
