#!/usr/bin/env python3
"""Bit-exact model of the decoder core: layered offset min-sum on base graph 2, and its schedule."""

import argparse
import importlib
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from package import LANES  # noqa: E402
LAYERS = 42
COLUMNS = 52
MAX_DEGREE = 10
APP_MAX = 127
MAG_MAX = 31
CN_WORDS = 6

# Pipeline offsets in cycles. The first two count from the decision cycle of a layer's last APP
# read, and the third from the decision of an iteration's last write-back to its evaluation.
# The lane reads Q two cycles before the write-back is decided and registers L_new one cycle before.
READ_TO_FIN = 5
READ_TO_FIRST_WRITE = 8
WRITE_TO_EVALUATE = 1
HD_LATENCY = 5

_encoder = importlib.import_module("py3gpp.nrLDPCEncode")


# Base graph 2, TS 38.212 Table 5.3.2-3

def base_graph(ils):
    """Shift values of base graph 2 for set index ils, -1 where the entry is empty."""
    table = _encoder._load_basegraph(ils, 2)
    return np.asarray(table, dtype=int)


def layer_columns():
    """Columns of each layer in ascending order; the pattern is the same for every set index."""
    pattern = base_graph(0) >= 0
    for ils in range(1, 8):
        assert np.array_equal(pattern, base_graph(ils) >= 0)
    return [[int(j) for j in np.nonzero(pattern[layer])[0]] for layer in range(LAYERS)]


# Column order inside a layer
#
# Reads: columns not shared with the previous layer first, then the shared ones, each group
# ascending. Writes: columns shared with the next layer first, then the rest, each group
# ascending. Layer 0 has no previous and layer 41 no next layer, because iterations do not
# overlap.

def read_order(columns, layer):
    own = columns[layer]
    previous = set(columns[layer - 1]) if layer > 0 else set()
    return [j for j in own if j not in previous] + [j for j in own if j in previous]


def write_order(columns, layer):
    own = read_order(columns, layer)
    following = set(columns[layer + 1]) if layer < LAYERS - 1 else set()
    first = sorted(j for j in own if j in following)
    rest = sorted(j for j in own if j not in following)
    return first + rest


def edge_lists():
    """Flat read and write edge lists over one iteration.

    Read entry: (layer, position, column, last). Write entry: (layer, column, position, last),
    where position is the column's place in the layer's read order.
    """
    columns = layer_columns()
    reads = []
    writes = []
    for layer in range(LAYERS):
        order = read_order(columns, layer)
        degree = len(order)
        for position, column in enumerate(order):
            reads.append((layer, position, column, position == degree - 1))
        for index, column in enumerate(write_order(columns, layer)):
            writes.append((layer, column, order.index(column), index == degree - 1))
    return reads, writes


# Arithmetic

def sat8(value):
    return np.clip(value, -APP_MAX, APP_MAX)


def offset_magnitude(record, position):
    """Message magnitude of the edge at position from a check-node record, offset applied."""
    chosen = np.where(record["idx"] == position, record["min2"], record["min1"])
    return np.maximum(chosen - 1, 0)


def zero_record(zc):
    return {name: np.zeros(zc, dtype=int) for name in ("min1", "min2", "idx", "signs")}


def record_parity(record):
    return np.bitwise_xor.reduce(record["signs"][:, None] >> np.arange(MAX_DEGREE), axis=1) & 1


def decode(app_init, zc, ils, max_iter):
    """Decode one job.

    app_init is a (52, zc) array of 8-bit APP values in natural order, variable (j, z) at
    [j, z]. Returns the hard decisions (52, zc), iterations, parity_ok, the final APP memory
    image (52 words of LANES lanes in their stored rotation), the rotation table and the
    check-node records.
    """
    assert 2 <= zc <= LANES and 0 <= ils <= 7 and 1 <= max_iter <= 8
    graph = base_graph(ils)
    columns = layer_columns()
    app = sat8(np.array(app_init, dtype=int).reshape(COLUMNS, zc))
    records = [zero_record(zc) for _ in range(LAYERS)]
    rotation = np.zeros(COLUMNS, dtype=int)
    lanes = np.arange(zc)
    iterations = 0
    clean = False

    while iterations < max_iter:
        iterations += 1
        dirty = np.zeros(zc, dtype=bool)

        for layer in range(LAYERS):
            order = read_order(columns, layer)
            old = zero_record(zc) if iterations == 1 else records[layer]
            old_parity = record_parity(old)

            # read phase
            q_values = []
            hd_read = []
            min1 = np.full(zc, MAG_MAX)
            min2 = np.full(zc, MAG_MAX)
            idx = np.zeros(zc, dtype=int)
            signs = np.zeros(zc, dtype=int)
            for position, column in enumerate(order):
                shift = int(graph[layer, column]) % zc
                value = app[column, (lanes + shift) % zc]
                sign_old = ((old["signs"] >> position) & 1) ^ old_parity
                magnitude_old = offset_magnitude(old, position)
                r_old = np.where(sign_old == 1, -magnitude_old, magnitude_old)
                q = sat8(value - r_old)
                magnitude = np.minimum(np.abs(q), MAG_MAX)
                negative = (q < 0).astype(int)
                below_min1 = magnitude < min1
                below_min2 = ~below_min1 & (magnitude < min2)
                min2 = np.where(below_min1, min1, np.where(below_min2, magnitude, min2))
                idx = np.where(below_min1, position, idx)
                min1 = np.where(below_min1, magnitude, min1)
                signs = signs | (negative << position)
                q_values.append(q)
                hd_read.append(value < 0)

            new = {"min1": min1, "min2": min2, "idx": idx, "signs": signs}
            parity = record_parity(new)

            # write phase
            hd_parity = np.zeros(zc, dtype=int)
            for position, column in enumerate(order):
                shift = int(graph[layer, column]) % zc
                negative = (q_values[position] < 0).astype(int)
                magnitude_new = offset_magnitude(new, position)
                r_new = np.where((negative ^ parity) == 1, -magnitude_new, magnitude_new)
                l_new = sat8(q_values[position] + r_new)
                hd_new = l_new < 0
                hd_parity ^= hd_new.astype(int)
                dirty |= hd_new != hd_read[position]
                app[column, (lanes + shift) % zc] = l_new
                rotation[column] = shift
            dirty |= hd_parity == 1
            records[layer] = new

        clean = not dirty.any()
        if clean:
            break

    hard = (app < 0).astype(int)
    image = np.zeros((COLUMNS, LANES), dtype=int)
    for column in range(COLUMNS):
        image[column, :zc] = app[column, (lanes + rotation[column]) % zc]
    return {
        "hard": hard,
        "iterations": iterations,
        "parity_ok": int(clean),
        "image": image,
        "rotation": rotation.copy(),
        "records": records,
    }


def hd_words(hard, zc):
    """hd_bits for columns 0 to 9 as integers, bit b for variable (column, b)."""
    words = []
    for column in range(10):
        word = 0
        for b in range(zc):
            word |= int(hard[column, b]) << b
        words.append(word)
    return words


# Schedule

def schedule(iterations, max_iter, zc=LANES, ils=0, trace=False):
    """Cycle-level model of the sequencer with both single-port memories.

    Cycle 0 holds start. Each cycle decides the access that both ports make in the next
    cycle. Returns the span of each iteration (first APP read to last APP write, in port
    cycles, both included) and the cycle in which done is high.
    """
    reads, writes = edge_lists()
    graph = base_graph(ils)
    for layer, _, column, _ in reads:
        assert 0 <= int(graph[layer, column]) % zc < zc
    degree = [0] * LAYERS
    for layer, _, _, _ in reads:
        degree[layer] += 1

    def skip_target(layer, iteration):
        target_iteration = iteration + 1 if layer == LAYERS - 1 else iteration
        return target_iteration == 1 or target_iteration > max_iter

    pending = [False] * COLUMNS
    write_events = {}
    fin_events = set()
    iteration = 1
    read_edge = 0
    reads_done = False
    read_layer = 0
    cn_reads = CN_WORDS if skip_target(0, 1) else 0
    cn_owed = 0
    fin_valid = False
    write_edge = 0
    first_read = None
    spans = []
    evaluate_at = None
    last_write_layer_end = -1
    log = []
    cycle = 0

    while True:
        cycle += 1
        assert cycle < 100000

        # iteration end, decided by the arithmetic, so the caller gives the count
        evaluate = evaluate_at == cycle
        if evaluate and iteration == iterations:
            return {"spans": spans, "done": cycle + 1, "log": log}

        # APP write
        write_now = cycle in write_events
        if write_now:
            layer, column, _, last = writes[write_edge]
            assert write_events.pop(cycle) == layer
            pending[column] = False
            write_edge = (write_edge + 1) % len(writes)
            if last and layer == LAYERS - 1:
                spans.append(cycle + 1 - first_read + 1)
                evaluate_at = cycle + WRITE_TO_EVALUATE
            if trace:
                log.append((cycle, "app_write", layer, column))

        # check-node port
        cn_read = cn_reads < CN_WORDS
        cn_write = not cn_read and cn_owed > 0 and fin_valid
        next_reads = cn_reads + int(cn_read)
        next_owed = cn_owed - int(cn_write)
        if trace and (cn_read or cn_write):
            log.append((cycle, "cn_read" if cn_read else "cn_write"))

        # APP read
        if not reads_done and not write_now:
            layer, _, column, last = reads[read_edge]
            ready = not pending[column]
            if last:
                ready = ready and next_reads == CN_WORDS and next_owed == 0
            if ready:
                pending[column] = True
                if first_read is None:
                    first_read = cycle + 1
                if trace:
                    log.append((cycle, "app_read", layer, column))
                if last:
                    first_write = cycle + READ_TO_FIRST_WRITE
                    assert first_write > last_write_layer_end
                    for index in range(degree[layer]):
                        write_events[first_write + index] = layer
                    last_write_layer_end = first_write + degree[layer] - 1
                    fin_events.add(cycle + READ_TO_FIN)
                    next_owed = CN_WORDS
                    read_layer = (layer + 1) % LAYERS
                    if layer == LAYERS - 1:
                        reads_done = True
                        next_reads = CN_WORDS if skip_target(0, iteration + 1) else 0
                    else:
                        next_reads = CN_WORDS if skip_target(read_layer, iteration) else 0
                read_edge = (read_edge + 1) % len(reads)

        # state update at the end of the cycle
        cn_reads = next_reads
        if cn_write and cn_owed == 1:
            fin_valid = False
        cn_owed = next_owed
        if cycle in fin_events:
            fin_events.discard(cycle)
            fin_valid = True
        if evaluate:
            evaluate_at = None
            iteration += 1
            reads_done = False
            first_read = None


def schedule_study(max_iter=8):
    """Worst iteration span over every lifting size up to LANES and every set index."""
    worst = 0
    figures = {}
    for ils in range(8):
        for zc in range(2, LANES + 1):
            result = schedule(max_iter, max_iter, zc, ils)
            figures[(zc, ils)] = result["spans"]
            worst = max(worst, max(result["spans"]))
    return worst, figures


# Table proof

def encode(message, zc, ils):
    """Codeword of 52 zc bits from py3gpp's base graph 2 encoder at set index ils.

    The public encoder picks its own set index and column count from K, so we call its
    matrix split and encoding steps with the job's set index and all 10 systematic columns.
    """
    graph = base_graph(ils).astype(float)
    parts = _encoder._gen_submat(graph, 10, zc, 2)
    codeword = _encoder._encode(np.asarray(message, dtype=np.int64), *parts)
    return np.asarray(codeword, dtype=int).reshape(COLUMNS, zc)


def check_parity(codeword, zc, table):
    """True when every one of the 42 zc checks holds, with the shifts taken from table."""
    lanes = np.arange(zc)
    for layer in range(LAYERS):
        total = np.zeros(zc, dtype=int)
        for column in range(COLUMNS):
            if table[layer][column] >= 0:
                total ^= codeword[column, (lanes + table[layer][column] % zc) % zc]
        if total.any():
            return False
    return True


def rom_table(ils, path=None):
    """Shift table as the generated ROM holds it: per layer and column, -1 where empty."""
    import gen_bg2_rom

    rom_reads, rom_writes = gen_bg2_rom.parse(path or gen_bg2_rom.ROM_PATH)
    reads, writes = edge_lists()
    assert [(layer, column) for layer, _, column, _ in reads] == [(layer, column) for layer, column, _ in rom_reads]
    assert [(layer, column, position) for layer, column, position, _ in writes] == rom_writes
    table = [[-1] * COLUMNS for _ in range(LAYERS)]
    for layer, column, shifts in rom_reads:
        table[layer][column] = shifts[ils]
    return table


def channel_app(codeword, amplitude, noise, rng):
    """APP load values for a codeword: punctured columns 0 and 1 at 0."""
    values = np.where(codeword == 0, amplitude, -amplitude).astype(float)
    values = values + noise * rng.standard_normal(values.shape)
    values = np.clip(np.round(values), -APP_MAX, APP_MAX).astype(int)
    values[0:2, :] = 0
    return values


PROOF_CASES = [(2, 0), (3, 1), (15, 7), (36, 4), (48, 0), (46, 6), (44, 5), (47, 3), (40, 2), (12, 1)]


def table_proof(rng, path=None):
    """Every encoded codeword meets the ROM's 42 checks and decodes back to its message."""
    for zc, ils in PROOF_CASES:
        table = rom_table(ils, path)
        for _ in range(4):
            message = rng.integers(0, 2, 10 * zc)
            codeword = encode(message, zc, ils)
            if not check_parity(codeword, zc, table):
                print(f"Zc {zc} iLS {ils}: a codeword fails the ROM's checks")
                return False
            broken = codeword.copy()
            broken[5, 0] ^= 1
            assert not check_parity(broken, zc, table)
        clean = decode(channel_app(codeword, 20, 0.0, rng), zc, ils, 8)
        noisy = decode(channel_app(codeword, 12, 6.0, rng), zc, ils, 8)
        for name, result in (("noiseless", clean), ("noisy", noisy)):
            recovered = result["hard"][:10].reshape(-1)
            if not np.array_equal(recovered, message) or result["parity_ok"] != 1:
                print(f"Zc {zc} iLS {ils}: the {name} codeword does not decode")
                return False
        print(f"Zc {zc:2d} iLS {ils}: 4 codewords pass all 42 checks, decoded in "
              f"{clean['iterations']} (noiseless) and {noisy['iterations']} (noisy) iterations")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--proof", action="store_true", help="encode, check and decode codewords")
    parser.add_argument("--rom", help="ROM file for the proof, the generated one by default")
    parser.add_argument("--study", action="store_true", help="iteration cycles for every Zc and iLS")
    args = parser.parse_args()
    rng = np.random.default_rng(38212)
    status = 0

    if args.proof and not table_proof(rng, args.rom):
        status = 1

    if args.study:
        worst, figures = schedule_study()
        first = [spans[0] for spans in figures.values()]
        later = [max(spans[1:]) for spans in figures.values()]
        print(f"iteration 1: {min(first)} to {max(first)} cycles")
        print(f"iterations 2 to 8: {min(later)} to {max(later)} cycles")
        print(f"worst case {worst} cycles against a bound of 800: {'pass' if worst <= 800 else 'FAIL'}")
        if worst > 800:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
