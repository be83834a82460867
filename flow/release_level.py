#!/usr/bin/env python3
"""Writes the sign-off inputs of a released level from its exported release commit.

The design file and the mode constraints of a past release are copied from the
export with every path moved under it, so that the sign-off level of that release
reads its own RTL list, bench settings, specification and constraints, and not
those of the main build. Usage: release_level.py SOURCE_FOLDER LEVEL_FOLDER
"""
import json
import pathlib
import re
import sys


def moved(path, source):
    """A path of the export as seen from the repository root."""
    if path.startswith("/") or path.startswith("$"):
        return path
    return f"{source}/{path}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: release_level.py SOURCE_FOLDER LEVEL_FOLDER")
    source = sys.argv[1].rstrip("/")
    level = pathlib.Path(sys.argv[2])
    design_file = pathlib.Path(source, "design.json")
    if not design_file.is_file():
        sys.exit(f"release_level FAILED: no {design_file}")
    design = json.loads(design_file.read_text())

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["inc"] = [moved(path, source) for path in bench["inc"]]
    bench["data"] = [moved(path, source) for path in bench["data"]]
    design["spec"] = moved(design["spec"], source)
    design["model"] = moved(design["model"], source)
    design["flow"]["config"] = moved(design["flow"]["config"], source)

    # Mode constraints: each sources the shared file by a path from the repository root.
    level.mkdir(parents=True, exist_ok=True)
    sdc_files = []
    for sdc in design["flow"]["sdc"]:
        text = pathlib.Path(source, sdc).read_text()
        text, count = re.subn(r"^source constraints/", f"source {source}/constraints/", text, flags=re.M)
        if count != 1:
            sys.exit(f"release_level FAILED: {sdc} sources the shared constraints {count} times, not once")
        name = pathlib.Path(sdc).name
        (level / name).write_text(f"# Written by flow/release_level.py from {source}/{sdc}\n" + text)
        shared = pathlib.Path(source, "constraints", "pgd_common.sdc")
        if not shared.is_file():
            sys.exit(f"release_level FAILED: no {shared}")
        sdc_files.append(str(level / name))
    design["flow"]["sdc"] = sdc_files

    (level / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    period = design["clocks"][0]["period_ns"]
    print(f"release_level: {level}/design.json and {len(sdc_files)} mode files from {source}, clk at {period} ns")


if __name__ == "__main__":
    main()
