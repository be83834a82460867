#!/usr/bin/env python3
"""Worst setup and hold by mode and corner: the layout timer on two extractions beside sign-off."""

import json
import re
import sys

report_path, *case_paths = sys.argv[1:]
pattern = re.compile(r"^slack_compare: mode (\w+) corner (\w+) spef (\S+) setup_ps (-?[\d.]+) hold_ps (-?[\d.]+)$")

rows = {}
for path in case_paths:
    with open(path) as case:
        lines = [line.strip() for line in case if line.strip()]
    if len(lines) != 1 or not pattern.match(lines[0]):
        sys.exit(f"slack_table: {path} holds no slack line")
    mode, corner, spef, setup, hold = pattern.match(lines[0]).groups()
    source = "views" if path.endswith("_views.txt") else "flow"
    rows.setdefault((mode, corner), {})[source] = (float(setup), float(hold))

with open(report_path) as report:
    figures = json.load(report)["figures"]

print(f"# {'mode':6} {'corner':6} {'side':6} {'flow RC':>9} {'views RC':>9} {'sign-off':>9} {'flow - sign-off':>16}")
for (mode, corner), sources in sorted(rows.items()):
    if set(sources) != {"flow", "views"}:
        sys.exit(f"slack_table: {mode} {corner} lacks one extraction")
    for index, side in enumerate(("setup", "hold")):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            sys.exit(f"slack_table: sign-off report has no {key}")
        signoff = 1000.0 * figures[key]
        flow = sources["flow"][index]
        views = sources["views"][index]
        print(f"  {mode:6} {corner:6} {side:6} {flow:9.2f} {views:9.2f} {signoff:9.2f} {flow - signoff:16.2f}")
