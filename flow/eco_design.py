"""Writes design.json with its RTL and bench sources taken from a patched copy of the repository."""

import argparse
import json
import sys


def moved(path, source):
    return f"{source}/{path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("source")
    parser.add_argument("--plusargs", action="append", default=[],
                        help="a further bench run, as a design.json plusargs entry")
    args = parser.parse_args()
    design_path, source = args.design, args.source.rstrip("/")
    with open(design_path) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["inc"] = [moved(path, source) for path in bench["inc"]]
    bench["plusargs"] = bench["plusargs"] + args.plusargs

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
