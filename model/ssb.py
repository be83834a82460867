"""Bit-exact model of the SSB engine, with a transmit side and the closed-loop check."""

import argparse
import sys

import numpy as np

# Formats
MASK32 = 0xFFFFFFFF
SAMPLE_RATE = 7.68e6
N_FFT = 512
SYMBOL_SAMPLES = 548
SSB_BEATS = 480
SSB_WORDS = 240
INDICES = 8

# Register addresses
SSB_CTRL = 0x040
SSB_CELL = 0x044
SSB_SERVING = 0x048
SSB_THRESHOLD = 0x04C
SSB_SPACING = 0x050
LOOP_TIMING = 0x054
LOOP_FREQ = 0x058
LOOP_COUPLING = 0x05C
SSB_STALE = 0x060

# Register defaults
DEFAULT_THRESHOLD = 0x00800000
DEFAULT_SPACING = 1096
DEFAULT_LOOP_TIMING = 0x00010703
DEFAULT_LOOP_FREQ = 0x00010703
DEFAULT_LOOP_COUPLING = (-22088403) & MASK32
DEFAULT_STALE = 16

# Metric segments: two words of PSS or SSS, subcarriers 56 to 182
SEQUENCE_FIRST = 56
SEQUENCE_LENGTH = 127
SEQUENCE_WORDS = range(14, 46)

# DMRS Gold sequence
GOLD_OFFSET = 1600
STREAM_B_BITS = 120

# CORDIC angles in 2^-32 turns
CORDIC_STEPS = 16
ATAN_TABLE = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * 2 ** 32)) for i in range(CORDIC_STEPS)]


def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


# Sequences

def pss_bits(n_id2):
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(SEQUENCE_LENGTH - 7):
        x.append(x[i + 4] ^ x[i])
    return [x[(n + 43 * n_id2) % SEQUENCE_LENGTH] for n in range(SEQUENCE_LENGTH)]


def sss_offsets(n_id):
    n_id1 = n_id // 3
    n_id2 = n_id % 3
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return m0, m1


def sss_bits(n_id):
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for i in range(SEQUENCE_LENGTH - 7):
        x0.append(x0[i + 4] ^ x0[i])
        x1.append(x1[i + 1] ^ x1[i])
    m0, m1 = sss_offsets(n_id)
    return [x0[(n + m0) % SEQUENCE_LENGTH] ^ x1[(n + m1) % SEQUENCE_LENGTH] for n in range(SEQUENCE_LENGTH)]


def dmrs_c_init(n_id, i_ssb):
    return (2 ** 11) * (i_ssb + 1) * (n_id // 4 + 1) + (2 ** 6) * (i_ssb + 1) + (n_id % 4)


def gold_bits(c_init, length):
    total = GOLD_OFFSET + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def dmrs_bits(n_id, i_ssb):
    """Pairs (c(2m), c(2m+1)) for m = 0 to 143."""
    c = gold_bits(dmrs_c_init(n_id, i_ssb), 288)
    return [(c[2 * m], c[2 * m + 1]) for m in range(144)]


# LFSR states as the RTL keeps them: bit i of the word is x(n + i)

def lfsr_step(state, taps, steps):
    for _ in range(steps):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 30)
    return state


X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def stream_start_states(n_id):
    """x1 and the eight x2 states at the starts of streams A (m = 0) and B (m = 60)."""
    x1_a = lfsr_step(1, X1_TAPS, GOLD_OFFSET)
    x1_b = lfsr_step(x1_a, X1_TAPS, STREAM_B_BITS)
    x2_a = [lfsr_step(dmrs_c_init(n_id, h), X2_TAPS, GOLD_OFFSET) for h in range(INDICES)]
    x2_b = [lfsr_step(state, X2_TAPS, STREAM_B_BITS) for state in x2_a]
    return x1_a, x1_b, x2_a, x2_b


def seven_bit_state(bits, offset):
    return sum(bits[(offset + i) % SEQUENCE_LENGTH] << i for i in range(7))


def pss_start_states():
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(SEQUENCE_LENGTH):
        x.append(x[i + 4] ^ x[i])
    return [seven_bit_state(x, 43 * n_id2) for n_id2 in range(3)]


def n_id_split(n_id):
    """Division by 3 as the RTL does it, exact for n_id up to 1023."""
    n_id1 = (n_id * 683) >> 11
    return n_id1, n_id - 3 * n_id1


# RE packing

def pack_re(i_value, q_value):
    return ((q_value & 0xFFF) << 12) | (i_value & 0xFFF)


def unpack_re(re):
    return signed(re & 0xFFF, 12), signed((re >> 12) & 0xFFF, 12)


def grid_to_beats(grid_i, grid_q):
    """grid_i, grid_q: integer arrays [4][240]. Beat b holds subcarriers 2b and 2b+1 of its symbol."""
    beats = []
    for symbol in range(4):
        for k in range(0, 240, 2):
            low = pack_re(int(grid_i[symbol][k]), int(grid_q[symbol][k]))
            high = pack_re(int(grid_i[symbol][k + 1]), int(grid_q[symbol][k + 1]))
            beats.append((high << 24) | low)
    return beats


def beats_to_words(beats):
    """Buffer words: word w = symbol w // 60, subcarriers 4 (w % 60) to 4 (w % 60) + 3, as (I, Q) pairs."""
    words = []
    for w in range(SSB_WORDS):
        lanes = []
        for beat in (beats[2 * w], beats[2 * w + 1]):
            lanes.append(unpack_re(beat & 0xFFFFFF))
            lanes.append(unpack_re(beat >> 24))
        words.append(lanes)
    return words


# Arithmetic blocks

def cordic_angle(x, y):
    """Vectoring CORDIC on 32-bit values, angle in 2^-32 turns (signed)."""
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 1 << 30
        else:
            x, y, z = -y, x, -(1 << 30)
    else:
        z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = wrap32(x + (y >> i)), wrap32(y - (x >> i)), wrap32(z + ATAN_TABLE[i])
        else:
            x, y, z = wrap32(x - (y >> i)), wrap32(y + (x >> i)), wrap32(z - ATAN_TABLE[i])
    return z


def restoring_divide(dividend, divisor):
    """32 steps of unsigned restoring division, as the RTL does (divisor 0 gives all ones)."""
    remainder = 0
    quotient = 0
    for i in range(31, -1, -1):
        remainder = (remainder << 1) | ((dividend >> i) & 1)
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient & MASK32


def frequency_from_angle(angle, spacing):
    magnitude = (-angle) & MASK32 if angle < 0 else angle
    quotient = restoring_divide(magnitude, spacing)
    return wrap32(-quotient) if angle < 0 else wrap32(quotient)


def coupling_product(frequency, coefficient):
    """floor(frequency * coefficient / 2^32) by 32 shift-add steps on 33 bits."""
    accumulator = 0
    coefficient &= MASK32
    for k in range(32):
        bit = (coefficient >> k) & 1
        if k < 31:
            total = accumulator + (frequency if bit else 0)
        else:
            total = accumulator - (frequency if bit else 0)
        accumulator = total >> 1
    return wrap32(accumulator)


def bit_length_limit(count, limit):
    return min(count.bit_length(), limit)


def rotation_code(a, b):
    """q = conj(d_a) d_b as 0 (1), 1 (j), 2 (-1), 3 (-j); a, b are (c(2m), c(2m+1))."""
    if (a[0] ^ b[0]) == (a[1] ^ b[1]):
        return 2 if a[0] ^ b[0] else 0
    return 3 if a[0] ^ b[1] else 1


def rotate(value, code):
    re, im = value
    if code == 0:
        return re, im
    if code == 1:
        return -im, re
    if code == 2:
        return -re, -im
    return im, -re


def product(a, b):
    """a conj(b) with each component floored by 2^7."""
    re = a[0] * b[0] + a[1] * b[1]
    im = a[1] * b[0] - a[0] * b[1]
    return re >> 7, im >> 7


# Engine

class Config:
    def __init__(self):
        self.enable = 0
        self.n_id = 0
        self.serving = 0
        self.threshold = DEFAULT_THRESHOLD
        self.spacing = DEFAULT_SPACING
        self.loop_timing = DEFAULT_LOOP_TIMING
        self.loop_freq = DEFAULT_LOOP_FREQ
        self.loop_coupling = DEFAULT_LOOP_COUPLING
        self.stale = DEFAULT_STALE

    def write(self, address, data):
        data &= MASK32
        if address == SSB_CTRL:
            self.enable = data & 1
        elif address == SSB_CELL:
            self.n_id = data & 0x3FF
        elif address == SSB_SERVING:
            self.serving = data & 7
        elif address == SSB_THRESHOLD:
            self.threshold = data
        elif address == SSB_SPACING:
            self.spacing = data & 0xFFF
        elif address == LOOP_TIMING:
            self.loop_timing = data
        elif address == LOOP_FREQ:
            self.loop_freq = data
        elif address == LOOP_COUPLING:
            self.loop_coupling = data
        elif address == SSB_STALE:
            self.stale = data & 0xFF
        else:
            raise ValueError(f"not an SSB register: {address:#x}")


def loop_fields(word):
    return word & 0x1F, (word >> 8) & 0x1F, (word >> 16) & 1


class LoopState:
    def __init__(self, timing=0, rate=0, frequency=0, frequency_rate=0, count=0):
        self.timing = timing
        self.rate = rate
        self.frequency = frequency
        self.frequency_rate = frequency_rate
        self.count = count


class Estimate:
    def __init__(self):
        self.metric = 0
        self.index = 0
        self.detected = False
        self.slope = (0, 0)
        self.cross = (0, 0)
        self.timing_angle = 0
        self.frequency_angle = 0
        self.timing = 0
        self.frequency = 0


def estimate(words, n_id, threshold, spacing):
    """Metric, index, and timing and frequency residuals of one SSB."""
    result = Estimate()
    lane = n_id % 4

    # Metric
    metric = 0
    for symbol, bits in ((0, pss_bits(n_id % 3)), (2, sss_bits(n_id))):
        for first in range(14, 46, 2):
            sum_i = 0
            sum_q = 0
            for w in (first, first + 1):
                for l in range(4):
                    n = 4 * w + l - SEQUENCE_FIRST
                    if n >= SEQUENCE_LENGTH:
                        continue
                    i_value, q_value = words[60 * symbol + w][l]
                    if bits[n]:
                        sum_i -= i_value
                        sum_q -= q_value
                    else:
                        sum_i += i_value
                        sum_q += q_value
            metric += (sum_i >> 2) ** 2 + (sum_q >> 2) ** 2
    result.metric = metric
    result.detected = metric >= threshold

    # DMRS REs in mapping order m = 0 to 143
    dmrs = [words[60 + w][lane] for w in range(60)]
    dmrs += [words[120 + w][lane] for w in range(12)]
    dmrs += [words[120 + w][lane] for w in range(48, 60)]
    dmrs += [words[180 + w][lane] for w in range(60)]
    slope_pairs = [(m - 1, m) for m in range(1, 60)]
    slope_pairs += [(m - 1, m) for m in range(61, 72)]
    slope_pairs += [(m - 1, m) for m in range(73, 84)]
    slope_pairs += [(m - 1, m) for m in range(85, 144)]
    slope_products = [product(dmrs[a], dmrs[b]) for a, b in slope_pairs]
    cross_products = [product(dmrs[84 + m], dmrs[m]) for m in range(60)]

    # Hypotheses
    best_score = -1
    for h in range(INDICES):
        d = dmrs_bits(n_id, h)
        slope = [0, 0]
        for (a, b), value in zip(slope_pairs, slope_products):
            re, im = rotate(value, rotation_code(d[a], d[b]))
            slope[0] += re
            slope[1] += im
        cross = [0, 0]
        for m, value in enumerate(cross_products):
            re, im = rotate(value, rotation_code(d[84 + m], d[m]))
            cross[0] += re
            cross[1] += im
        score = abs(slope[0]) + abs(slope[1]) + abs(cross[0]) + abs(cross[1])
        if score > best_score:
            best_score = score
            result.index = h
            result.slope = tuple(slope)
            result.cross = tuple(cross)

    # Angles and residuals
    result.timing_angle = cordic_angle(result.slope[0] << 6, result.slope[1] << 6)
    result.frequency_angle = cordic_angle(result.cross[0] << 6, result.cross[1] << 6)
    result.timing = result.timing_angle >> 9
    result.frequency = frequency_from_angle(result.frequency_angle, spacing)
    return result


def loop_update(state, load, timing, frequency, config):
    """One update of an index's coupled loops from absolute measurements; returns the new state."""
    if load:
        state = LoopState()
        count = 0
        timing_shift = 0
        frequency_shift = 0
        timing_integral = 0
        frequency_integral = 0
    else:
        count = min(state.count + 1, 255)
        proportional, integral, integral_on = loop_fields(config.loop_timing)
        timing_shift = bit_length_limit(count, proportional)
        timing_integral = integral_on
        timing_integral_shift = integral
        proportional, integral, integral_on = loop_fields(config.loop_freq)
        frequency_shift = bit_length_limit(count, proportional)
        frequency_integral = integral_on
        frequency_integral_shift = integral

    timing_error = wrap32(timing - state.timing)
    timing_filtered = wrap32(state.timing + (timing_error >> timing_shift))
    rate = state.rate
    if timing_integral:
        rate = wrap32(rate + (timing_error >> timing_integral_shift))

    frequency_error = wrap32(frequency - state.frequency)
    frequency_filtered = wrap32(state.frequency + (frequency_error >> frequency_shift))
    frequency_rate = state.frequency_rate
    if frequency_integral:
        frequency_rate = wrap32(frequency_rate + (frequency_error >> frequency_integral_shift))

    new_frequency = wrap32(frequency_filtered + frequency_rate)
    drift = coupling_product(new_frequency, config.loop_coupling)
    new_timing = wrap32(timing_filtered + rate + drift)
    return LoopState(new_timing, rate, new_frequency, frequency_rate, count)


class Engine:
    """The engine's state from a reset with a zero restored correction."""

    def __init__(self, restore_timing=0, restore_frequency=0):
        self.config = Config()
        self.valid = [False] * INDICES
        self.age = [0] * INDICES
        self.state = [LoopState() for _ in range(INDICES)]
        self.accepted_timing = restore_timing & MASK32
        self.accepted_frequency = wrap32(restore_frequency)
        self.last = None

    def write(self, address, data):
        self.config.write(address, data)

    def accept(self, record):
        self.accepted_timing = record[0]
        self.accepted_frequency = signed(record[1])

    def process(self, beats):
        """Estimate one SSB; returns the record (timing, frequency, index) or None."""
        config = self.config
        if not config.enable:
            return None
        result = estimate(beats_to_words(beats), config.n_id, config.threshold, config.spacing)
        self.last = result
        updated = None
        record = None
        if result.detected:
            h = result.index
            timing = (result.timing + self.accepted_timing) & MASK32
            frequency = wrap32(result.frequency + self.accepted_frequency)
            self.state[h] = loop_update(self.state[h], not self.valid[h], wrap32(timing), frequency, config)
            self.valid[h] = True
            updated = h
            if h == config.serving:
                record = (self.state[h].timing & MASK32, self.state[h].frequency & MASK32, h)

        # Stale rule
        for h in range(INDICES):
            if h == updated:
                self.age[h] = 0
            else:
                self.age[h] = min(self.age[h] + 1, 255)
                if config.stale and self.age[h] >= config.stale:
                    self.valid[h] = False
        return record


# Transmit side

def make_grid(n_id, i_ssb, rng):
    grid = np.zeros((4, 240), dtype=complex)
    grid[0, 56:183] = 1 - 2 * np.array(pss_bits(n_id % 3))
    grid[2, 56:183] = 1 - 2 * np.array(sss_bits(n_id))
    data = rng.integers(0, 2, size=(4, 240, 2))
    qpsk = ((1 - 2 * data[..., 0]) + 1j * (1 - 2 * data[..., 1])) / np.sqrt(2)
    for symbol in (1, 3):
        grid[symbol, :] = qpsk[symbol]
    grid[2, 0:48] = qpsk[2, 0:48]
    grid[2, 192:240] = qpsk[2, 192:240]
    lane = n_id % 4
    positions = [(1, k) for k in range(lane, 240, 4)]
    positions += [(2, k) for k in range(lane, 48, 4)] + [(2, k) for k in range(192 + lane, 240, 4)]
    positions += [(3, k) for k in range(lane, 240, 4)]
    for (symbol, k), (c0, c1) in zip(positions, dmrs_bits(n_id, i_ssb)):
        grid[symbol, k] = ((1 - 2 * c0) + 1j * (1 - 2 * c1)) / np.sqrt(2)
    return grid


def make_ssb(n_id, i_ssb, timing, frequency, snr_db, rng, amplitude=512.0, phase=None):
    """480 beats of one SSB with a residual timing (samples, late positive) and frequency (cycles a sample)."""
    grid = make_grid(n_id, i_ssb, rng)
    k = np.arange(240) - 120
    if phase is None:
        phase = rng.uniform(0, 2 * np.pi)
    for symbol in range(4):
        rotation = 2 * np.pi * frequency * SYMBOL_SAMPLES * symbol + phase
        grid[symbol] *= np.exp(1j * (rotation - 2 * np.pi * k * timing / N_FFT))
    signal = amplitude * grid
    if snr_db is not None:
        sigma = amplitude / np.sqrt(2 * 10 ** (snr_db / 10))
        signal = signal + sigma * (rng.standard_normal(grid.shape) + 1j * rng.standard_normal(grid.shape))
    grid_i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    grid_q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return grid_to_beats(grid_i, grid_q)


def hz_to_word(hz):
    return int(round(hz / SAMPLE_RATE * 2 ** 32))


def word_to_hz(word):
    return signed(word) * SAMPLE_RATE / 2 ** 32


# Self-test

def self_test():
    from py3gpp import nrPSS, nrSSS, nrPBCHDMRS, nrPBCHDMRSIndices

    failures = 0
    for n_id in (0, 1, 2, 3, 17, 335, 500, 1006, 1007):
        if not np.array_equal(nrPSS(n_id), 1 - 2 * np.array(pss_bits(n_id % 3))):
            print(f"PSS differs for N_ID {n_id}")
            failures += 1
        if not np.array_equal(nrSSS(n_id), 1 - 2 * np.array(sss_bits(n_id))):
            print(f"SSS differs for N_ID {n_id}")
            failures += 1
        k_list, l_list = nrPBCHDMRSIndices(n_id, "python")
        grid = make_grid(n_id, 0, np.random.default_rng(1))
        for i_ssb in range(INDICES):
            grid = make_grid(n_id, i_ssb, np.random.default_rng(1))
            reference = nrPBCHDMRS(n_id, i_ssb)
            ours = np.array([grid[l, k] for k, l in zip(k_list, l_list)])
            if not np.allclose(reference, ours):
                print(f"DMRS differs for N_ID {n_id}, i_SSB {i_ssb}")
                failures += 1

        # Stream stepping against the direct sequence
        x1_a, x1_b, x2_a, x2_b = stream_start_states(n_id)
        for h in range(INDICES):
            d = dmrs_bits(n_id, h)
            for x1, x2, first in ((x1_a, x2_a[h], 0), (x1_b, x2_b[h], 60)):
                for m in range(first, first + 60 if first == 0 else 144):
                    bits = ((x1 ^ x2) & 1, ((x1 ^ x2) >> 1) & 1)
                    if bits != d[m]:
                        print(f"stream differs for N_ID {n_id}, h {h}, m {m}")
                        failures += 1
                        break
                    x1 = lfsr_step(x1, X1_TAPS, 2)
                    x2 = lfsr_step(x2, X2_TAPS, 2)

    for n_id in range(1024):
        if n_id_split(n_id) != (n_id // 3, n_id % 3):
            print(f"division by 3 fails at {n_id}")
            failures += 1

    # Clean SSBs give back their index and offsets
    rng = np.random.default_rng(7)
    for n_id, i_ssb, timing, hz in ((17, 3, 10.0, 1500.0), (1007, 7, -16.0, -2000.0), (0, 0, 0.0, 0.0)):
        beats = make_ssb(n_id, i_ssb, timing, hz / SAMPLE_RATE, None, rng)
        result = estimate(beats_to_words(beats), n_id, DEFAULT_THRESHOLD, DEFAULT_SPACING)
        got_timing = result.timing / 65536
        got_hz = result.frequency * SAMPLE_RATE / 2 ** 32
        if result.index != i_ssb or abs(got_timing - timing) > 0.05 or abs(got_hz - hz) > 5:
            print(f"estimate off: index {result.index}, {got_timing:.3f} samples, {got_hz:.1f} Hz")
            failures += 1

    # Arithmetic blocks against plain integer maths
    check_rng = np.random.default_rng(3)
    for _ in range(2000):
        f = int(check_rng.integers(-2 ** 31, 2 ** 31))
        c = int(check_rng.integers(-2 ** 31, 2 ** 31))
        if coupling_product(f, c) != (f * c) >> 32:
            print("coupling product differs")
            failures += 1
            break
        spacing = int(check_rng.integers(1, 4096))
        angle = int(check_rng.integers(-2 ** 31, 2 ** 31))
        expected = abs(angle) // spacing * (1 if angle >= 0 else -1)
        if frequency_from_angle(angle, spacing) != expected:
            print("frequency division differs")
            failures += 1
            break

    print(f"self-test: {failures} failures")
    return failures == 0


# Closed-loop check

def closed_loop(trials, snr_list, bursts, seed, config_writes=None, verbose=True):
    """Apply each record as the front end would; residuals after each burst."""
    rng = np.random.default_rng(seed)
    coupling = signed(DEFAULT_LOOP_COUPLING) / 65536
    summary = {}
    for snr_db in snr_list:
        timing_residual = np.zeros((trials, bursts))
        frequency_residual = np.zeros((trials, bursts))
        for trial in range(trials):
            n_id = int(rng.integers(0, 1008))
            i_ssb = int(rng.integers(0, 8))
            true_timing = float(rng.uniform(-16, 16))
            true_hz = float(rng.uniform(-2000, 2000))
            engine = Engine()
            for address, data in (config_writes or []):
                engine.write(address, data)
            engine.write(SSB_CTRL, 1)
            engine.write(SSB_CELL, n_id)
            engine.write(SSB_SERVING, i_ssb)
            for burst in range(bursts):
                residual_timing = true_timing - signed(engine.accepted_timing) / 65536
                residual_frequency = (true_hz - word_to_hz(engine.accepted_frequency)) / SAMPLE_RATE
                beats = make_ssb(n_id, i_ssb, residual_timing, residual_frequency, snr_db, rng)
                record = engine.process(beats)
                if record is not None:
                    engine.accept(record)
                true_timing += true_hz / SAMPLE_RATE * coupling
                timing_residual[trial, burst] = true_timing - signed(engine.accepted_timing) / 65536
                frequency_residual[trial, burst] = true_hz - word_to_hz(engine.accepted_frequency)
        summary[snr_db] = (timing_residual, frequency_residual)
        if verbose:
            print(f"SNR {snr_db:5.1f} dB, {trials} trials: residual after each burst (95th percentile, worst)")
            for burst in range(bursts):
                t = np.abs(timing_residual[:, burst])
                f = np.abs(frequency_residual[:, burst])
                print(f"  burst {burst + 1}: timing {np.percentile(t, 95):6.3f} {t.max():7.3f} samples, "
                      f"frequency {np.percentile(f, 95):7.1f} {f.max():7.1f} Hz")
    return summary


def print_constants():
    x1_a, x1_b, _, _ = stream_start_states(0)
    print(f"x1 at stream A start: 31'h{x1_a:08x}")
    print(f"x1 at stream B start: 31'h{x1_b:08x}")
    print("PSS start states: " + ", ".join(f"7'h{s:02x}" for s in pss_start_states()))
    print("CORDIC angles: " + ", ".join(f"32'h{a:08x}" for a in ATAN_TABLE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--closed-loop", action="store_true")
    parser.add_argument("--constants", action="store_true")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--snr", type=float, nargs="+", default=[20.0, 15.0, 10.0])
    parser.add_argument("--bursts", type=int, default=6)
    args = parser.parse_args()
    everything = not (args.self_test or args.closed_loop or args.constants)
    ok = True
    if args.constants:
        print_constants()
    if args.self_test or everything:
        ok = self_test() and ok
    if args.closed_loop or everything:
        closed_loop(args.trials, args.snr, args.bursts, seed=11)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
