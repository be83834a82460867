#!/usr/bin/env python3
"""Writes the decoder core's unit test vectors from the model."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.environ.get("MODEL_ROOT", os.path.join(ROOT, "model")))

import ldpc  # noqa: E402

WORDS_PER_CASE = 1 + ldpc.COLUMNS + 10 + ldpc.COLUMNS

# (Zc, iLS, max_iter, kind, amplitude, noise); kind is codeword or random
CASES = [
    (2, 0, 8, "codeword", 20, 0.0),
    (3, 1, 8, "codeword", 12, 6.0),
    (15, 7, 1, "codeword", 12, 6.0),
    (36, 4, 8, "codeword", 12, 6.0),
    (48, 0, 8, "codeword", 12, 6.0),
    (48, 0, 8, "codeword", 6, 9.0),
    (46, 6, 3, "codeword", 20, 0.0),
    (10, 2, 8, "random", 0, 40.0),
    (48, 0, 1, "codeword", 20, 0.0),
    (33, 5, 4, "random", 0, 60.0),
    (44, 3, 8, "codeword", 120, 30.0),
    (28, 3, 8, "codeword", 10, 7.0),
]


def word_hex(lanes):
    """512-bit word, lane i in bits 8i+7:8i."""
    value = 0
    for lane, byte in enumerate(lanes):
        value |= (int(byte) & 0xFF) << (8 * lane)
    return f"{value:0128x}"


def build_case(zc, ils, max_iter, kind, amplitude, noise, rng):
    if kind == "codeword":
        message = rng.integers(0, 2, 10 * zc)
        codeword = ldpc.encode(message, zc, ils)
        app = ldpc.channel_app(codeword, amplitude, noise, rng)
    else:
        app = np.clip(np.round(noise * rng.standard_normal((ldpc.COLUMNS, zc))), -127, 127).astype(int)
    result = ldpc.decode(app, zc, ils, max_iter)
    timing = ldpc.schedule(result["iterations"], max_iter, zc, ils)

    header = (zc | (ils << 8) | (max_iter << 12) | (result["iterations"] << 16)
              | (result["parity_ok"] << 20) | (max(timing["spans"]) << 32) | (timing["done"] << 48))
    lines = [f"{header:0128x}"]

    # lanes at and above Zc carry junk in the load
    for column in range(ldpc.COLUMNS):
        lanes = list(app[column]) + list(rng.integers(-128, 128, ldpc.LANES - zc))
        lines.append(word_hex(lanes))
    for word in ldpc.hd_words(result["hard"], zc):
        lines.append(f"{word:0128x}")
    for column in range(ldpc.COLUMNS):
        lines.append(word_hex(result["image"][column]))
    summary = (f"Zc {zc:2d} iLS {ils} max_iter {max_iter} {kind:8s}: iterations {result['iterations']}, "
               f"parity_ok {result['parity_ok']}, iteration_cycles {max(timing['spans'])}, done at {timing['done']}")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "dec"))
    parser.add_argument("--lanes", type=int, default=ldpc.LANES, help="cases up to this lifting size")
    parser.add_argument("--name", default="vectors")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(52)

    cases = [case for case in CASES if case[0] <= args.lanes]
    lines = [f"{len(cases):0128x}"]
    summaries = []
    for case in cases:
        case_lines, summary = build_case(*case, rng)
        assert len(case_lines) == WORDS_PER_CASE
        lines += case_lines
        summaries.append(summary)

    with open(os.path.join(args.out, f"{args.name}.memh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "layers.memh"), "w") as handle:
        handle.write("\n".join(f"{len(columns):02x}" for columns in ldpc.layer_columns()) + "\n")
    with open(os.path.join(args.out, f"{args.name}.txt"), "w") as handle:
        handle.write("\n".join(summaries) + "\n")
    print("\n".join(summaries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
