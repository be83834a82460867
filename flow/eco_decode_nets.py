#!/usr/bin/env python3
"""Address decode nets of the routed pgd_top that an ECO on the register file can reuse.

Every gate whose inputs follow from apb_paddr, apb_pwrite, apb_penable and apb_psel alone is
evaluated over all accesses to the listed registers, with the Liberty functions of its cell. A net
is printed when it is 1 (or 0) on exactly a set of words that lies inside the read-only registers,
or on exactly the ID word, with its driver and its fanout.
"""

import argparse
import collections
import glob
import gzip
import re

LISTED = [0x00, 0x01, 0x02, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16,
          0x17, 0x18, 0x19, 0x1A, 0x1C, 0x1D, 0x1E]
READ_ONLY = {0x00, 0x01, 0x08, 0x09, 0x19, 0x1A, 0x1C, 0x1D, 0x1E}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip()
                       for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name.lstrip("\\").strip()] = (master, connections)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master)
            else:
                loads[net].append(name)
    return cells, drivers, loads


def read_functions(pattern):
    functions = {}
    for path in glob.glob(pattern):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)[^{]*\{[^}]*?function\s*:\s*"([^"]+)"', body, re.S):
                expression = pin.group(2).replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression.strip(), cell.group(1), "eval")
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty", help="glob of the Liberty files")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    functions = read_functions(args.liberty)

    # One bit of each value per access: every listed word, read and write, both APB phases
    accesses = [(word, write, enable) for word in LISTED for write in (0, 1) for enable in (0, 1)]
    full = (1 << len(accesses)) - 1

    def mask(test):
        return sum(1 << index for index, access in enumerate(accesses) if test(*access))

    value = {f"apb_paddr[{bit}]": mask(lambda word, write, enable, bit=bit: (word << 2) >> bit & 1) for bit in range(12)}
    value["apb_pwrite"] = mask(lambda word, write, enable: write)
    value["apb_penable"] = mask(lambda word, write, enable: enable)
    value["apb_psel"] = full

    # Forward through every gate whose inputs are all known
    frontier = list(value)
    done = set()
    while frontier:
        net = frontier.pop()
        for name in loads.get(net, []):
            master, connections = cells[name]
            function = functions.get(master)
            if name in done or not function:
                continue
            inputs = {pin: value.get(other) for pin, other in connections.items() if pin not in function}
            if None in inputs.values():
                continue
            done.add(name)
            for pin, expression in function.items():
                result = eval(expression, {}, inputs) & full
                if connections.get(pin) and connections[pin] not in value:
                    value[connections[pin]] = result
                    frontier.append(connections[pin])

    # Nets that depend on the word alone, as the set of words where they are 1
    def words_of(bits):
        words = {accesses[index][0] for index in range(len(accesses)) if bits >> index & 1}
        same = all((bits >> index & 1) == (word in words) for index, (word, _, _) in enumerate(accesses))
        return words if same else None

    print(f"{len(done)} gates of the address decode evaluated over {len(LISTED)} listed words")
    print(f"{'net':<16} {'sense':<6} {'fanout':>6}  {'driver':<28} words")
    for net in sorted(value):
        if net.startswith("apb_"):
            continue
        for sense, bits in (("high", value[net]), ("low", full ^ value[net])):
            words = words_of(bits)
            if words and (words <= READ_ONLY or words == {0x00}):
                name, master = drivers.get(net, ("-", "-"))
                listed = " ".join(f"0x{word:02X}" for word in sorted(words))
                print(f"{net:<16} {sense:<6} {len(loads[net]):>6}  {name + ' ' + master:<28} {listed}")

    # Buffered and inverted copies of the word bits that the listed words use (bits 4:0)
    print()
    print(f"{'net':<16} {'sense':<6} {'fanout':>6}  {'driver':<28} word bit")
    for bit in range(5):
        port = value[f"apb_paddr[{bit + 2}]"]
        for net in sorted(value):
            if net.startswith("apb_") or net not in drivers:
                continue
            for sense, bits in (("high", value[net]), ("low", full ^ value[net])):
                if bits == port:
                    name, master = drivers[net]
                    print(f"{net:<16} {sense:<6} {len(loads[net]):>6}  {name + ' ' + master:<28} {bit}")


if __name__ == "__main__":
    main()
