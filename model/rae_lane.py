#!/usr/bin/env python3
# ============================================================================
# rae_lane.py -- correlator lane reference model and signal generator
# ============================================================================

import argparse
import math
import random
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CODE_CHIPS     = 1023
EPOCH_SAMPLES  = 4092
PART_STAGGER   = 1023
START_SAMPLE   = 64
TAPS           = 8
ACC_BITS       = 16
SAMPLE_RATE_HZ = 4.092e6
L1_HZ          = 1575.42e6

# G2 phase selector taps, IS-GPS-200 table 3-Ia, PRN 1 to 32
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

# First 10 chips in octal, IS-GPS-200 table 3-Ia, PRN 1 to 32
FIRST_CHIPS_OCTAL = (
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
)

# Carrier wipe-off octant table (cos, sin)
OCTANT_TABLE = (
    (+2, +1), (+1, +2), (-1, +2), (-2, +1),
    (-2, -1), (-1, -2), (+1, -2), (+2, -1),
)

# Sample codes: bit 1 sign, bit 0 magnitude
SAMPLE_VALUES = (+1, +3, -1, -3)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# C/A code
# ----------------------------------------------------------------------------

_ca_cache = {}


def ca_code(prn):
    """Chips 0 to 1,022 of a PRN as 0/1, chip 0 first."""
    if prn in _ca_cache:
        return _ca_cache[prn]
    if not 1 <= prn <= 32:
        raise ValueError("PRN out of range: %d" % prn)
    tap_a, tap_b = G2_TAPS[prn - 1]
    g1 = [1] * 11
    g2 = [1] * 11
    chips = []
    for _ in range(CODE_CHIPS):
        chips.append(g1[10] ^ g2[tap_a] ^ g2[tap_b])
        g1_feedback = g1[3] ^ g1[10]
        g2_feedback = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]
        g1 = [0, g1_feedback] + g1[1:10]
        g2 = [0, g2_feedback] + g2[1:10]
    _ca_cache[prn] = chips
    return chips


def ca_first_chips_octal(prn):
    value = 0
    for chip in ca_code(prn)[:10]:
        value = (value << 1) | chip
    return value


# ----------------------------------------------------------------------------
# Sample coding
# ----------------------------------------------------------------------------

def sample_value(code):
    return SAMPLE_VALUES[code & 3]


def sample_code(value):
    if value not in SAMPLE_VALUES:
        raise ValueError("not a sample value: %d" % value)
    return SAMPLE_VALUES.index(value)


def quantize(x, threshold):
    """2-bit sign/magnitude code of a real sample."""
    sign = 1 if x < 0 else 0
    magnitude = 1 if abs(x) >= threshold else 0
    return (sign << 1) | magnitude


# ----------------------------------------------------------------------------
# Load record
# ----------------------------------------------------------------------------

def bin_frequency(doppler, step, bin_index):
    """Bin frequency f in 1/256 Hz (doppler in 1/256 Hz, step in 8 Hz)."""
    return doppler + 2048 * step * bin_index


MAX_WRAPS = 511


def code_drift(steps, r):
    """Code Doppler over a number of samples, rounded to a quarter chip."""
    return (steps * to_signed(r, 12) + (1 << 23)) >> 24


def load_words(start_phase, partition, frequency, wraps=0):
    """(g0, w, r) of a block: g0 in quarter chips, w 24-bit and r 12-bit words.

    wraps counts the common epochs from the window's reference sample to the
    epoch start of the dwell.
    """
    w = to_unsigned((frequency * 4198) >> 18, 24)
    r = to_unsigned((frequency * 11) >> 18, 12)
    reference = EPOCH_SAMPLES * min(wraps, MAX_WRAPS) + PART_STAGGER * partition + START_SAMPLE
    g0 = (start_phase + PART_STAGGER * partition + START_SAMPLE + code_drift(reference, r)) \
        % EPOCH_SAMPLES
    return g0, w, r


def load_record(slot, prn, start_phase, partition, frequency, park=False, wraps=0):
    """48-bit load record of the partition port."""
    if park:
        return 1 << 47
    g0, w, _ = load_words(start_phase, partition, frequency, wraps)
    record = (slot & 0x3F) << 41
    record |= ((prn - 1) & 0x1F) << 36
    record |= g0 << 24
    record |= w
    return record


def unpack_load_record(record):
    return {
        "park":  (record >> 47) & 1,
        "slot":  (record >> 41) & 0x3F,
        "prn":   ((record >> 36) & 0x1F) + 1,
        "g0":    (record >> 24) & 0xFFF,
        "w":     record & 0xFFFFFF,
    }


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

def code_position(g0, r, k):
    """pos(k) in quarter chips.

    The code rate r of a 12-bit word moves the code by less than half a
    quarter chip in a dwell, so its rounded drift is 0 and pos(k) is
    (g0 + k - 64) mod 4,092. r is kept in the call for older callers.
    """
    steps = k - START_SAMPLE
    return (g0 + steps + code_drift(steps, r)) % EPOCH_SAMPLES


def carrier_octant(w, k):
    theta = ((k - START_SAMPLE) * w) % (1 << 24)
    return theta >> 21


def tap_chip_sign(prn, position, tap):
    chip = ca_code(prn)[((position + 2 * tap) % EPOCH_SAMPLES) // 4]
    return 1 - 2 * chip


def lane_dwell(prn, g0, w, r, i_values, q_values):
    """Accumulators of one dwell as 8 (I, Q) pairs of signed 16-bit values.

    i_values and q_values hold the sample values (+-1, +-3) for k = 0 to
    4,091 of the partition's epoch.
    """
    k = np.arange(START_SAMPLE, EPOCH_SAMPLES, dtype=np.int64)
    steps = k - START_SAMPLE
    position = (g0 + steps + code_drift(steps, r)) % EPOCH_SAMPLES
    octant = ((steps * w) % (1 << 24)) >> 21
    table = np.array(OCTANT_TABLE, dtype=np.int64)
    cos = table[octant, 0]
    sin = table[octant, 1]
    i_in = np.asarray(i_values, dtype=np.int64)[START_SAMPLE:EPOCH_SAMPLES]
    q_in = np.asarray(q_values, dtype=np.int64)[START_SAMPLE:EPOCH_SAMPLES]
    i_wiped = i_in * cos + q_in * sin
    q_wiped = q_in * cos - i_in * sin
    chips = np.array(ca_code(prn), dtype=np.int64)
    result = []
    for tap in range(TAPS):
        sign = 1 - 2 * chips[((position + 2 * tap) % EPOCH_SAMPLES) // 4]
        acc_i = int(np.sum(sign * i_wiped))
        acc_q = int(np.sum(sign * q_wiped))
        result.append((to_signed(acc_i, ACC_BITS), to_signed(acc_q, ACC_BITS)))
    return result


def lane_dwell_reference(prn, g0, w, r, i_values, q_values):
    """Sample-by-sample form of lane_dwell, kept to check it."""
    acc = [[0, 0] for _ in range(TAPS)]
    for k in range(START_SAMPLE, EPOCH_SAMPLES):
        position = code_position(g0, r, k)
        cos, sin = OCTANT_TABLE[carrier_octant(w, k)]
        i_wiped = i_values[k] * cos + q_values[k] * sin
        q_wiped = q_values[k] * cos - i_values[k] * sin
        for tap in range(TAPS):
            sign = tap_chip_sign(prn, position, tap)
            acc[tap][0] = to_signed(acc[tap][0] + sign * i_wiped, ACC_BITS)
            acc[tap][1] = to_signed(acc[tap][1] + sign * q_wiped, ACC_BITS)
    return [tuple(pair) for pair in acc]


# ----------------------------------------------------------------------------
# SPRT update
# ----------------------------------------------------------------------------

UNDECIDED = 0
ACCEPTED  = 1
REJECTED  = 2


def envelope(acc_i, acc_q):
    high = max(abs(acc_i), abs(acc_q))
    low = min(abs(acc_i), abs(acc_q))
    return high + (low >> 1)


def llr_delta(e, llr_offset, llr_shift):
    return saturate((e - llr_offset) >> llr_shift, 16)


def pack_bank_word(generation, state, dwell, llr_sum):
    return ((generation & 1) << 31) | ((state & 3) << 29) | ((dwell & 0x1F) << 24) \
        | to_unsigned(llr_sum, 24)


def unpack_bank_word(word, generation):
    """(state, dwell, sum) as seen by a partition of the given generation."""
    if (word >> 31) & 1 != generation & 1:
        return UNDECIDED, 0, 0
    return (word >> 29) & 3, (word >> 24) & 0x1F, to_signed(word, 24)


def sprt_update(word, generation, acc_i, acc_q, accept, reject, llr_offset, llr_shift):
    """Decide one dumped cell.

    Returns (new_word, decided, state, dwell): decided is False for a cell
    already final, whose word is then returned unchanged.
    """
    state, dwell, llr_sum = unpack_bank_word(word, generation)
    if state in (ACCEPTED, REJECTED):
        return word, False, state, dwell
    delta = llr_delta(envelope(acc_i, acc_q), llr_offset, llr_shift)
    llr_sum = saturate(llr_sum + delta, 24)
    dwell = min(dwell + 1, 31)
    if llr_sum >= accept:
        state = ACCEPTED
    elif llr_sum <= -reject:
        state = REJECTED
    else:
        state = UNDECIDED
    return pack_bank_word(generation, state, dwell, llr_sum), True, state, dwell


# ----------------------------------------------------------------------------
# Signal generator
# ----------------------------------------------------------------------------

def generate_samples(count, satellites, noise_sigma=1.0, threshold=None,
                     seed=1, first_index=0):
    """Quantized I and Q sample codes for common sample indices first_index on.

    satellites: (prn, code phase in quarter chips, Doppler in Hz, amplitude)
    tuples, with the phase as in the seed record at sample index 0. The noise
    is Gaussian with noise_sigma on each rail, and the magnitude threshold
    defaults to one sigma. Returns two lists of 2-bit codes.
    """
    if threshold is None:
        threshold = noise_sigma
    rng = np.random.default_rng(seed)
    n = np.arange(first_index, first_index + count, dtype=np.float64)
    i_signal = rng.normal(0.0, noise_sigma, count)
    q_signal = rng.normal(0.0, noise_sigma, count)
    for prn, phase, doppler_hz, amplitude in satellites:
        chips = np.array(ca_code(prn), dtype=np.float64)
        position = n * (1.0 + doppler_hz / L1_HZ) + phase
        chip_index = np.floor(np.mod(position, EPOCH_SAMPLES) / 4.0).astype(np.int64)
        sign = 1.0 - 2.0 * chips[chip_index]
        angle = 2.0 * math.pi * doppler_hz * n / SAMPLE_RATE_HZ
        i_signal += amplitude * sign * np.cos(angle)
        q_signal += amplitude * sign * np.sin(angle)
    i_codes = [quantize(x, threshold) for x in i_signal]
    q_codes = [quantize(x, threshold) for x in q_signal]
    return i_codes, q_codes


def partition_epoch(i_codes, q_codes, partition, epoch, first_index=0):
    """Sample values k = 0 to 4,091 of one partition epoch.

    Epoch 0 of partition p starts at common sample 1,023 p. The codes are
    indexed from first_index on.
    """
    start = PART_STAGGER * partition + EPOCH_SAMPLES * epoch - first_index
    if start < 0 or start + EPOCH_SAMPLES > len(i_codes):
        raise ValueError("epoch outside the generated samples")
    i_values = [sample_value(c) for c in i_codes[start:start + EPOCH_SAMPLES]]
    q_values = [sample_value(c) for c in q_codes[start:start + EPOCH_SAMPLES]]
    return i_values, q_values


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def _check(condition, text, failures):
    if not condition:
        failures.append(text)


def selftest():
    failures = []

    # C/A chips against the typed-in table
    for prn in range(1, 33):
        seen = ca_first_chips_octal(prn)
        _check(seen == FIRST_CHIPS_OCTAL[prn - 1],
               "PRN %d first chips %04o, table %04o" % (prn, seen, FIRST_CHIPS_OCTAL[prn - 1]),
               failures)
        _check(sum(ca_code(prn)) == 512, "PRN %d is not balanced" % prn, failures)

    # sample codes
    for code in range(4):
        _check(sample_code(sample_value(code)) == code, "sample code %d" % code, failures)

    # load words: 1 kHz, partition 2
    g0, w, r = load_words(4000, 2, 1000 * 256)
    _check(g0 == (4000 + 2046 + 64) % 4092, "g0 %d" % g0, failures)
    _check(load_words(4000, 2, 5000 * 256, 600)[0] == (4000 + 2046 + 64 + 7) % 4092,
           "g0 drift held at 511 epochs", failures)
    for rate in (0x7FF, 0x800, 0xFFF):
        _check(code_position(7, rate, EPOCH_SAMPLES - 1) == 7 + EPOCH_SAMPLES - 1 - START_SAMPLE,
               "no code drift inside a dwell, r %03x" % rate, failures)
    record = load_record(63, 32, 100, 3, -5000 * 256)
    fields = unpack_load_record(record)
    _check(record >> 48 == 0 and fields["slot"] == 63 and fields["prn"] == 32
           and fields["g0"] == load_words(100, 3, -5000 * 256)[0]
           and fields["w"] == load_words(100, 3, -5000 * 256)[1], "load record fields", failures)
    _check(unpack_load_record(load_record(0, 1, 0, 0, 0, park=True))["park"] == 1, "park bit",
           failures)
    _check(w == (256000 * 4198) >> 18, "w %d" % w, failures)
    _check(r == (256000 * 11) >> 18, "r %d" % r, failures)
    _check(load_words(0, 0, -1000 * 256)[2] == to_unsigned((-256000 * 11) >> 18, 12),
           "negative r", failures)

    # clean signal at a known phase and Doppler: partition 1, slot block
    # starting two half chips early, so tap 2 lies on the satellite
    prn = 7
    phase = 1234
    doppler_hz = 1500.0
    partition = 1
    i_codes, q_codes = generate_samples(2 * EPOCH_SAMPLES, [(prn, phase, doppler_hz, 3.0)],
                                        noise_sigma=1.0, seed=11)
    i_values, q_values = partition_epoch(i_codes, q_codes, partition, 0)
    frequency = int(round(doppler_hz * 256))
    drift = START_SAMPLE + PART_STAGGER * partition
    drift_quarter = round(drift * doppler_hz / L1_HZ)
    start_phase = (phase + drift_quarter - 4) % EPOCH_SAMPLES
    g0, w, r = load_words(start_phase, partition, frequency)
    taps = lane_dwell(prn, g0, w, r, i_values, q_values)
    power = [envelope(i, q) for i, q in taps]
    best = max(range(TAPS), key=lambda tap: power[tap])
    _check(best == 2, "correlation peak on tap %d, expected 2 (%s)" % (best, power), failures)
    _check(power[2] > 4 * power[6], "peak too weak (%s)" % power, failures)

    # vector form against the sample-by-sample form
    rng = random.Random(5)
    i_random = [rng.choice(SAMPLE_VALUES) for _ in range(EPOCH_SAMPLES)]
    q_random = [rng.choice(SAMPLE_VALUES) for _ in range(EPOCH_SAMPLES)]
    for prn, g0, frequency in ((3, 4091, -5000 * 256), (32, 0, 4999 * 256 + 77)):
        _, w, r = load_words(0, 0, frequency)
        _check(lane_dwell(prn, g0, w, r, i_random, q_random)
               == lane_dwell_reference(prn, g0, w, r, i_random, q_random),
               "lane_dwell forms differ for PRN %d" % prn, failures)

    # wrap of a 16-bit accumulator: constant +3 +3j, zero Doppler, tap 0
    ones = [3] * EPOCH_SAMPLES
    taps = lane_dwell(1, 0, 0, 0, ones, ones)
    chips = ca_code(1)
    expected = sum((1 - 2 * chips[((k - 64) % 4092) // 4]) * 9 for k in range(64, 4092))
    _check(taps[0][0] == to_signed(expected, 16), "accumulator wrap", failures)

    # SPRT update
    word, decided, state, dwell = sprt_update(0, 0, 3000, -1000, 0x800, 0x400, 0x300, 0)
    _check(decided and state == ACCEPTED and dwell == 1, "accept on first dwell", failures)
    _check(to_signed(word, 24) == 3000 + 500 - 0x300, "sum after accept", failures)
    word, decided, state, dwell = sprt_update(word, 0, 0, 0, 0x800, 0x400, 0x300, 0)
    _check(not decided, "final cell updated again", failures)
    stale = pack_bank_word(1, ACCEPTED, 5, 100)
    word, decided, state, dwell = sprt_update(stale, 0, 0, 0, 0x800, 0x400, 0x300, 0)
    _check(decided and state == UNDECIDED and dwell == 1 and to_signed(word, 24) == -0x300,
           "other generation reads as empty", failures)
    _check(llr_delta(0x1FFFF, 0, 0) == 32767, "delta saturation", failures)
    _check(llr_delta(0, 0x1FFFF, 0) == -32768, "negative delta saturation", failures)
    _check(llr_delta(0, 0x301, 2) == -193, "arithmetic shift floors", failures)

    for text in failures:
        print("FAIL " + text)
    print("selftest %s, %d checks failed" % ("passed" if not failures else "FAILED", len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Balmhorn-RAE lane model")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
