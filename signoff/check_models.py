#!/usr/bin/env python3
"""Timing models of pgd_top against flat timing of the routed block, port by port."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("fe_*/llr_*", r"fe_|llr_"),
    ("dec_*", r"dec_"),
    ("apb_*", r"apb_"),
    ("scan and resets", r"scan_|test_mode|rst_n|presetn"),
]
RELATIVE = 0.01
ABSOLUTE = 2.0


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("port\t") or not line.strip():
            continue
        port, check, clock, slack, arc, bound, endpoint = line.split("\t")
        rows[port, check, clock] = float(slack), float(arc), bound, endpoint
    if not rows:
        raise ValueError(f"{path} holds no port timing")
    return rows


def compare(label, flat_path, model_path):
    """Prints the worst difference of each port group and returns the faults."""
    flat = read(flat_path)
    model = read(model_path)
    faults = []
    for key in sorted(set(flat) ^ set(model)):
        side = "flat timing" if key in flat else "the model"
        faults.append(f"{label}: {key[0]} {key[1]} to {key[2]} is timed only in {side}")

    worst = {}
    crossings = []
    for key in sorted(set(flat) & set(model)):
        port, check, clock = key
        flat_slack, arc, bound, endpoint = flat[key]
        difference = model[key][0] - flat_slack
        limit = max(ABSOLUTE, RELATIVE * abs(arc))
        # A port that reaches a synchroniser of the other clock is bound there by set_max_delay
        # -ignore_clock_latency, which a check arc of the model can't express, so it is listed apart.
        if bound == "max_delay":
            crossings.append(f"{port} {check} to {clock}: {difference:+.2f} ps at {endpoint}")
            continue
        if abs(difference) > limit:
            faults.append(f"{label}: {port} {check} to {clock} differs by {difference:+.2f} ps "
                          f"(limit {limit:.2f} ps, flat arc {arc:.2f} ps at {endpoint})")
        group = (group_of(port), check)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, clock, limit)

    print(f"{label}: {len(set(flat) & set(model))} port checks matched, "
          f"{len(set(flat) ^ set(model))} unmatched")
    for (group, check), (difference, port, clock, limit) in sorted(worst.items()):
        print(f"  {group:16s} {check:13s} worst {difference:+7.2f} ps at {port} ({clock}, limit {limit:.2f} ps)")
    for crossing in crossings:
        print(f"  not compared, bound by set_max_delay in flat timing: {crossing}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", metavar="LABEL:FLAT:MODEL",
                        help="a label and the tables of flat and model timing of one mode and corner")
    args = parser.parse_args()

    faults = []
    for pair in args.pairs:
        try:
            label, flat_path, model_path = pair.split(":")
            faults += compare(label, Path(flat_path), Path(model_path))
        except (OSError, ValueError) as error:
            faults.append(f"{pair}: {error}")

    if faults:
        print(f"check_models FAILED, {len(faults)} faults:")
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  and {len(faults) - 40} more")
        sys.exit(1)
    print(f"check_models passed: every model within {100 * RELATIVE:.0f}% or {ABSOLUTE:.0f} ps of flat timing")


if __name__ == "__main__":
    main()
