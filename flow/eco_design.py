"""Writes design.json with its RTL and bench sources taken from a patched copy of the repository."""

import json
import sys


def moved(path, source):
    return f"{source}/{path}"


def main():
    design_path, source = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_path) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, source) for path in design["files"]]
    design["inc"] = [moved(path, source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, source) for path in bench["files"]]
    bench["inc"] = [moved(path, source) for path in bench["inc"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
