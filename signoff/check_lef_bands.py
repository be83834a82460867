#!/usr/bin/env python3
"""Free M7 tracks in the hand-off LEF of pgd_top, per band and over the die."""

import argparse
import re
import sys

LAYER = "M7"
SHARE = 1 / 3


def fail(text):
    print(f"check_lef_bands: {text}")
    sys.exit(2)


def read_tracks(def_path):
    """Offset, pitch and count of the vertical M7 tracks, from the header of the routed DEF."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:2] == ["TRACKS", "X"] and words[-2] == LAYER:
                offset, count, pitch = int(words[2]), int(words[4]), int(words[6])
                if units:
                    return offset / units, pitch / units, count
    fail(f"{def_path} has no UNITS or no TRACKS X for {LAYER}")


def read_lef(lef_path):
    """Die size and every M7 rectangle of the macro's pins and obstructions."""
    size = None
    shapes = []
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = float(words[1]), float(words[3])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("END", "PORT", "OBS", "PIN"):
                layer = None
            elif layer == LAYER and words[0] == "POLYGON":
                fail(f"{lef_path} has an M7 polygon, which this check does not read")
            elif layer == LAYER and words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                x1, y1, x2, y2 = values[-4:]
                shapes.append((min(x1, x2), max(x1, x2)))
    if size is None:
        fail(f"{lef_path} has no SIZE")
    return size, shapes


def read_bands(path):
    bands = []
    with open(path) as stream:
        for line in stream:
            if not line.startswith("#") and line.strip():
                x1, x2 = (float(word) for word in line.split()[:2])
                bands.append((x1, x2))
    if not bands:
        fail(f"{path} lists no bands")
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("bands")
    args = parser.parse_args()

    offset, pitch, count = read_tracks(args.def_file)
    (width, _height), shapes = read_lef(args.lef)
    bands = read_bands(args.bands)

    # A wire of minimum width on a track must keep the spacing of the technology LEF to every
    # shape: 0.032 um to a minimum-width shape, 0.072 um to a wider one, such as a strap.
    wire = 0.032
    tracks = [offset + index * pitch for index in range(count) if offset + index * pitch <= width]
    blocked = set()
    for x1, x2 in shapes:
        spacing = 0.072 if x2 - x1 > wire + 1e-6 else 0.032
        reach_left = x1 - spacing - wire / 2
        reach_right = x2 + spacing + wire / 2
        first = max(0, int((reach_left - offset) / pitch))
        for index in range(first, len(tracks)):
            x = tracks[index]
            if x >= reach_right - 1e-6:
                break
            if x > reach_left + 1e-6:
                blocked.add(index)

    free = [index for index in range(len(tracks)) if index not in blocked]
    print(f"{LAYER}: {len(shapes)} shapes in pins and obstructions of {args.lef}")
    in_bands = 0
    closed_bands = []
    for number, (x1, x2) in enumerate(bands, 1):
        inside = [index for index, x in enumerate(tracks) if x1 <= x <= x2]
        open_tracks = [index for index in inside if index not in blocked]
        in_bands += len(open_tracks)
        if len(open_tracks) < len(inside):
            closed_bands.append(number)
        print(f"band {number:2d} {x1:8.3f} to {x2:8.3f} um: {len(open_tracks):3d} of {len(inside):3d} tracks free")
    share = len(free) / len(tracks)
    print(f"m7: {len(free)} of {len(tracks)} M7 tracks ({100 * share:.2f}%) free over the die height, "
          f"{in_bands} of them in the bands (limit {100 * SHARE:.2f}%)")
    faults = []
    if share + 1e-9 < SHARE:
        faults.append("fewer than a third of the M7 tracks are free")
    if closed_bands:
        faults.append(f"bands {', '.join(map(str, closed_bands))} have blocked tracks")
    if faults:
        print(f"check_lef_bands FAILED on {args.lef}: {'; '.join(faults)}")
        sys.exit(1)
    print(f"check_lef_bands passed on {args.lef}")


if __name__ == "__main__":
    main()
