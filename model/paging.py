"""Bit-exact model of the paging chain around the decoder core, with a transmit side for test cases."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from package import LANES  # noqa: E402
COLUMNS = 52
INFO_COLUMNS = 10
CAPACITY = 8192
BEAT_LLRS = 8
LLR_MAX = 31
APP_MAX = 127
SET_BASES = (2, 3, 5, 7, 9, 11, 13, 15)
K0_FACTORS = (0, 13, 25, 43)
CRC24A_POLY = 0x864CFB
CRC16_POLY = 0x1021

REJECT_NONE = 0
REJECT_QM = 1
REJECT_ZC_SET = 2
REJECT_ZC_SIZE = 3
REJECT_E = 4
REJECT_ITERATIONS = 5
REJECT_TBS = 6

LLR_EXACT = 0
LLR_SHORT = 1
LLR_LONG = 2


# Lifting sizes

def lifting_sizes():
    sizes = set()
    for base in SET_BASES:
        size = base
        while size <= 384:
            sizes.add(size)
            size *= 2
    return sorted(sizes)


def lifting_set(zc):
    if zc < 2:
        return None
    odd = zc
    while odd % 2 == 0:
        odd //= 2
    base = 2 if odd == 1 else odd
    if base not in SET_BASES:
        return None
    return SET_BASES.index(base)


def crc_length(crc16):
    return 16 if crc16 else 24


def info_columns_used(kprime):
    # Kb of TS 38.212, section 5.2.2, base graph 2
    if kprime > 640:
        return 10
    if kprime > 560:
        return 9
    if kprime > 192:
        return 8
    return 6


def required_zc(kprime):
    kb = info_columns_used(kprime)
    return min(z for z in lifting_sizes() if kb * z >= kprime)


# Job check

class Job:
    def __init__(self, tbs, crc16, zc, ils, rv, qm, max_iter, e):
        self.tbs = tbs
        self.crc16 = crc16
        self.zc = zc
        self.ils = ils
        self.rv = rv
        self.qm = qm
        self.max_iter = max_iter
        self.e = e

    @property
    def kprime(self):
        return self.tbs + crc_length(self.crc16)

    @property
    def fillers(self):
        return INFO_COLUMNS * self.zc - self.kprime

    @property
    def ncb(self):
        return 50 * self.zc

    @property
    def nfree(self):
        return self.ncb - self.fillers

    def job_size(self):
        return (self.tbs & 0x3FF) | (int(self.crc16) << 16)

    def job_code(self):
        return ((self.zc & 0x7F) | ((self.ils & 7) << 8) | ((self.rv & 3) << 12)
                | ((self.qm & 7) << 16) | ((self.max_iter & 15) << 24))

    def reject(self):
        """Lowest failing check wins."""
        if self.qm not in (2, 4, 6):
            return REJECT_QM
        if self.zc > LANES or lifting_set(self.zc) != self.ils:
            return REJECT_ZC_SET
        if self.zc != required_zc(self.kprime):
            return REJECT_ZC_SIZE
        if self.e == 0 or self.e % self.qm != 0 or self.e > CAPACITY:
            return REJECT_E
        if not 1 <= self.max_iter <= 8:
            return REJECT_ITERATIONS
        if self.tbs == 0 or self.tbs % 8 != 0:
            return REJECT_TBS
        return REJECT_NONE


# Circular buffer

def circular_positions(job):
    """Codeword positions (punctured columns included) in circular-buffer order from k0, fillers skipped."""
    zc = job.zc
    k0 = K0_FACTORS[job.rv] * zc
    filler_lo = job.kprime - 2 * zc
    filler_hi = INFO_COLUMNS * zc - 2 * zc
    order = list(range(k0, job.ncb)) + list(range(0, k0))
    return [p + 2 * zc for p in order if not filler_lo <= p < filler_hi]


def initial_app(job):
    app = np.zeros(COLUMNS * job.zc, dtype=np.int64)
    app[job.kprime:INFO_COLUMNS * job.zc] = APP_MAX
    return app


def app_words(job, app):
    """APP as 52 column words of LANES lanes (lanes at and above Zc are 0)."""
    words = np.zeros((COLUMNS, LANES), dtype=np.int64)
    for column in range(COLUMNS):
        words[column, :job.zc] = app[column * job.zc:(column + 1) * job.zc]
    return words


def beat_order(first_index, count, qm):
    """Received indices of one beat in the order in which they are added: row by row, then arrival."""
    indices = range(first_index, first_index + count)
    return sorted(indices, key=lambda r: (r % qm, r))


def symmetric(value):
    return -LLR_MAX if value < -LLR_MAX else value


def saturate(value):
    return max(-APP_MAX, min(APP_MAX, value))


def derate(job, llrs):
    """De-rate-match the received LLRs (fewer than E for a short frame) into the APP."""
    app = initial_app(job)
    positions = circular_positions(job)
    row_length = job.e // job.qm
    for first in range(0, len(llrs), BEAT_LLRS):
        count = min(BEAT_LLRS, len(llrs) - first)
        for r in beat_order(first, count, job.qm):
            row = r % job.qm
            column = r // job.qm
            k = row * row_length + column
            position = positions[k % job.nfree]
            app[position] = saturate(app[position] + symmetric(int(llrs[r])))
    return app


# LLR framing

def take_frame(job, beats):
    """Apply the framing rules to a list of (first, last, llrs) beats; returns the LLRs taken and the llr code."""
    taken = []
    state = "wait"
    code = LLR_EXACT
    for first, last, values in beats:
        if state == "wait":
            if not first:
                continue
            state = "take"
        if state == "take":
            room = job.e - len(taken)
            taken.extend(values[:min(room, BEAT_LLRS)])
            if len(taken) >= job.e:
                state = "drop"
                if last:
                    return taken, code
                continue
            if last:
                return taken, LLR_SHORT
        elif state == "drop":
            code = LLR_LONG
            if last:
                return taken, code
    raise ValueError("frame never ended")


# CRC and output

def crc_remainder(bits, crc16):
    length = crc_length(crc16)
    poly = CRC16_POLY if crc16 else CRC24A_POLY
    mask = (1 << length) - 1
    crc = 0
    for bit in bits:
        feedback = ((crc >> (length - 1)) & 1) ^ int(bit)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc_attach(bits, crc16):
    length = crc_length(crc16)
    crc = crc_remainder(bits, crc16)
    parity = [(crc >> (length - 1 - i)) & 1 for i in range(length)]
    return np.concatenate([np.asarray(bits, dtype=np.int64), np.asarray(parity, dtype=np.int64)])


def pack_output(job, bits, crc_ok):
    """Pack a_0 .. a_(TBS-1) into output beats (data, keep, last, crc_ok)."""
    beats = []
    count = (job.tbs + 63) // 64
    for beat in range(count):
        data = 0
        chunk = bits[beat * 64:(beat + 1) * 64]
        for position, bit in enumerate(chunk):
            if bit:
                data |= 1 << (position ^ 7)
        last = beat == count - 1
        nbytes = len(chunk) // 8
        keep = (1 << nbytes) - 1
        beats.append((data, keep, int(last), int(crc_ok and last)))
    return beats


# Decoder core

def standin_decode(job, words):
    """Stand-in for the decoder core: hard decisions of the loaded APP, no iterations."""
    hard = (words < 0).astype(np.int64)
    return hard, 0, False, 0


def core_decode(job, words, standin=False):
    """Returns hard decisions (52 x LANES), iterations, parity_ok, iteration cycles."""
    if standin:
        return standin_decode(job, words)
    import ldpc
    return ldpc_decode(ldpc, job, words)


def ldpc_decode(ldpc, job, words):
    decoded = ldpc.decode(words[:, :job.zc], job.zc, job.ils, job.max_iter)
    hard = np.zeros((COLUMNS, LANES), dtype=np.int64)
    hard[:, :job.zc] = decoded["hard"]
    return hard, int(decoded["iterations"]), bool(decoded["parity_ok"]), 0


# Receive chain

class Result:
    def __init__(self, reject, llr_code=0, iterations=0, crc_ok=False, parity_ok=False,
                 cycles=0, beats=(), app=None):
        self.reject = reject
        self.llr_code = llr_code
        self.iterations = iterations
        self.crc_ok = crc_ok
        self.parity_ok = parity_ok
        self.cycles = cycles
        self.beats = list(beats)
        self.app = app

    def job_status(self):
        return ((self.iterations & 15) | (int(self.crc_ok) << 4) | (int(self.parity_ok) << 5)
                | (self.reject << 8) | (self.llr_code << 12) | (1 << 16))


def receive(job, beats, standin=False):
    reject = job.reject()
    if reject != REJECT_NONE:
        return Result(reject)
    llrs, llr_code = take_frame(job, beats)
    app = derate(job, llrs)
    words = app_words(job, app)
    hard, iterations, parity_ok, cycles = core_decode(job, words, standin)
    bits = np.concatenate([hard[column, :job.zc] for column in range(COLUMNS)])[:job.kprime]
    crc_ok = crc_remainder(bits, job.crc16) == 0
    output = pack_output(job, bits[:job.tbs], crc_ok)
    return Result(reject, llr_code, iterations, crc_ok, parity_ok, cycles, output, words)


# Transmit side

def ldpc_encode(job, block):
    """Encode K = 10 Zc bits (fillers as 0) into the 52 Zc codeword bits of base graph 2."""
    # nrLDPCEncode derives the set and the systematic width from K alone, which goes wrong
    # for K of 640 or less, so we call the encoder of the job's set directly.
    from py3gpp.nrLDPCEncode import _load_basegraph, _encode_thangaraj, _check_cw
    graph = _load_basegraph(job.ils, 2)
    codeword = _encode_thangaraj(graph, job.zc, np.asarray(block, dtype=np.int64))
    codeword = np.asarray(codeword, dtype=np.int64) % 2
    assert _check_cw(graph, job.zc, codeword)
    return codeword


def transmit_bits(job, rng, tb_bits=None):
    if tb_bits is None:
        tb_bits = rng.integers(0, 2, job.tbs)
    block = np.zeros(INFO_COLUMNS * job.zc, dtype=np.int64)
    block[:job.kprime] = crc_attach(tb_bits, job.crc16)
    codeword = ldpc_encode(job, block)
    return tb_bits, codeword


def rate_match(job, codeword):
    """E bits in transmit order (after bit interleaving)."""
    positions = circular_positions(job)
    picked = [codeword[positions[k % job.nfree]] for k in range(job.e)]
    row_length = job.e // job.qm
    out = np.zeros(job.e, dtype=np.int64)
    for row in range(job.qm):
        for column in range(row_length):
            out[row + column * job.qm] = picked[row * row_length + column]
    return out


def channel_llrs(bits, rng, sigma, scale=8.0):
    """BPSK over AWGN, quantised to 6-bit LLRs (-32 can occur)."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    received = symbols + sigma * rng.standard_normal(len(symbols))
    return np.clip(np.round(received * scale), -32, LLR_MAX).astype(np.int64)


def frame_beats(llrs, rng, junk_before=0, stop_after=None, extra_beats=0):
    """Beats (first, last, values) of a frame; junk beats before it, an early end or extra beats after."""
    beats = []
    for _ in range(junk_before):
        beats.append((False, bool(rng.integers(0, 2)), list(rng.integers(-32, 32, BEAT_LLRS))))
    values = list(llrs)
    count = (len(values) + BEAT_LLRS - 1) // BEAT_LLRS
    if stop_after is not None:
        count = stop_after
    body = []
    for beat in range(count):
        chunk = values[beat * BEAT_LLRS:(beat + 1) * BEAT_LLRS]
        chunk += list(rng.integers(-32, 32, BEAT_LLRS - len(chunk)))
        body.append([False, False, chunk])
    for _ in range(extra_beats):
        body.append([False, False, list(rng.integers(-32, 32, BEAT_LLRS))])
    body[0][0] = True
    body[-1][1] = True
    beats.extend(tuple(beat) for beat in body)
    return beats


def beat_word(first, last, values):
    data = 0
    for lane, value in enumerate(values):
        data |= (int(value) & 0x3F) << (6 * lane)
    return (int(first) << 49) | (int(last) << 48) | data


# Self-test

def self_test():
    from py3gpp.nrRateMatchLDPC import nrRateMatchLDPC
    from py3gpp.nrCRCEncode import nrCRCEncode
    rng = np.random.default_rng(1)

    for tbs, crc16 in ((360, False), (368, True), (32, False), (96, True)):
        bits = rng.integers(0, 2, tbs)
        ours = crc_attach(bits, crc16)
        theirs = nrCRCEncode(bits, "16" if crc16 else "24A").ravel()
        assert np.array_equal(ours, theirs), "CRC attach differs"
        assert crc_remainder(ours, crc16) == 0

    modulation = {2: "QPSK", 4: "16QAM", 6: "64QAM"}
    for tbs, crc16, e, rv, qm in ((360, False, 1800, 1, 2), (96, True, 3000, 3, 6),
                                  (40, False, 412, 2, 4), (368, True, 6000, 0, 6)):
        kprime = tbs + crc_length(crc16)
        zc = required_zc(kprime)
        job = Job(tbs, crc16, zc, lifting_set(zc), rv, qm, 8, e)
        assert job.reject() == REJECT_NONE
        _, codeword = transmit_bits(job, rng)
        d = codeword[2 * zc:].copy()
        d[kprime - 2 * zc:INFO_COLUMNS * zc - 2 * zc] = -1
        theirs = nrRateMatchLDPC(d.reshape(-1, 1).astype(np.int64), e, rv, modulation[qm], 1)
        ours = rate_match(job, codeword)
        assert np.array_equal(ours, np.asarray(theirs, dtype=np.int64)), "rate matching differs"

        llrs = np.where(ours == 0, 9, -9)
        app = derate(job, llrs)
        for n in set(circular_positions(job)[:e]):
            assert (app[n] > 0) == (codeword[n] == 0), "de-rate-matching differs"
        assert np.all(app[:2 * zc] == 0)
        assert np.all(app[kprime:INFO_COLUMNS * zc] == APP_MAX)
    print("paging model self-test passed")


if __name__ == "__main__":
    self_test()
