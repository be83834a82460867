#!/usr/bin/env python3
"""Copy a routed netlist with the scan inputs of two flops on different chains swapped."""

import argparse
import csv
import re
from pathlib import Path


def chains(path):
    order = {}
    with open(path) as file:
        rows = (line for line in file if not line.startswith("#"))
        for row in csv.DictReader(rows, delimiter="\t"):
            order.setdefault(int(row["chain"]), []).append(row["instance"])
    return order


def verilog_name(name):
    # The list keeps the layout's escapes of brackets, the netlist an escaped identifier.
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def scan_input(text, name):
    start = text.find(" " + verilog_name(name))
    if start < 0:
        raise SystemExit(f"swap_chains: {name} is not in the netlist")
    end = text.index(");", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if match is None:
        raise SystemExit(f"swap_chains: {name} has no SI connection")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("scan_chains")
    parser.add_argument("output")
    parser.add_argument("--first", default="0:100", help="chain:position of the first flop")
    parser.add_argument("--second", default="1:200", help="chain:position of the second flop")
    args = parser.parse_args()

    order = chains(args.scan_chains)
    flops = []
    for spec in (args.first, args.second):
        chain, position = (int(part) for part in spec.split(":"))
        flops.append(order[chain][position])

    text = Path(args.netlist).read_text()
    first, second = (scan_input(text, flop) for flop in flops)
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    Path(args.output).write_text(text)
    print(f"swap_chains: SI of {flops[0]} ({args.first}) and {flops[1]} ({args.second}) swapped")


if __name__ == "__main__":
    main()
