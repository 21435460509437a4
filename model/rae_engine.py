#!/usr/bin/env python3
# ============================================================================
# rae_engine.py -- transaction-level model of the reacquisition engine
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rae_lane as lane  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

EPOCH_SAMPLES = lane.EPOCH_SAMPLES
PART_STAGGER  = lane.PART_STAGGER
PARTS         = 4
LANES         = 6
TAPS          = lane.TAPS
MAX_SATS      = 16
MAX_BLOCKS    = 256

# L of a last seed transferred before the common index starts
BEFORE_START  = -1

ACCEPTED  = lane.ACCEPTED
REJECTED  = lane.REJECTED
UNDECIDED = lane.UNDECIDED


class Registers:
    """Search thresholds as held in ACCEPT, REJECT and LLR."""

    def __init__(self, accept=0x800, reject=0x400, llr_offset=0x300, llr_shift=0):
        self.accept = accept & 0xFFFFFF
        self.reject = reject & 0xFFFFFF
        self.llr_offset = llr_offset & 0x1FFFF
        self.llr_shift = llr_shift & 7

    def words(self):
        return {1: self.accept, 2: self.reject,
                3: self.llr_offset | (self.llr_shift << 24)}


# ----------------------------------------------------------------------------
# Seed records
# ----------------------------------------------------------------------------

def pack_seed(prn, phase, doppler, uc, ud, step, last=False):
    word = (1 << 63) if last else 0
    word |= ((prn - 1) & 0x1F) << 58
    word |= (phase & 0xFFF) << 46
    word |= lane.to_unsigned(doppler, 24) << 22
    word |= (uc & 0x3FF) << 12
    word |= (ud & 0xF) << 8
    word |= step & 0xFF
    return word


def unpack_seed(word):
    phase = (word >> 46) & 0xFFF
    if phase >= EPOCH_SAMPLES:
        phase -= EPOCH_SAMPLES
    return {
        "last":    (word >> 63) & 1,
        "prn":     ((word >> 58) & 0x1F) + 1,
        "phase":   phase,
        "doppler": lane.to_signed(word >> 22, 24),
        "uc":      (word >> 12) & 0x3FF,
        "ud":      (word >> 8) & 0xF,
        "step":    word & 0xFF,
    }


# ----------------------------------------------------------------------------
# Batch expansion
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, index, sat, prn, bin_index, start_phase, frequency):
        self.index = index
        self.partition = index % PARTS
        self.slot = index // PARTS
        self.sat = sat
        self.prn = prn
        self.bin = bin_index
        self.start_phase = start_phase
        self.frequency = frequency

    def cell_phase(self, tap):
        return (self.start_phase + 2 * tap) % EPOCH_SAMPLES


class Window:
    def __init__(self, blocks, sat_overflow, block_overflow):
        self.blocks = blocks
        self.sat_overflow = sat_overflow
        self.block_overflow = block_overflow

    def partition_blocks(self, partition):
        return [block for block in self.blocks if block.partition == partition]


def expand_batch(seed_words):
    """Window of one batch, given its seed words up to the one with last."""
    seeds = [unpack_seed(word) for word in seed_words]
    sat_overflow = len(seeds) > MAX_SATS
    blocks = []
    block_overflow = False
    for sat, seed in enumerate(seeds[:MAX_SATS]):
        uc = seed["uc"]
        ud = seed["ud"]
        count = (2 * uc + 1 + 7) // 8
        for bin_index in range(-ud, ud + 1):
            frequency = lane.bin_frequency(seed["doppler"], seed["step"], bin_index)
            for b in range(count):
                if len(blocks) == MAX_BLOCKS:
                    block_overflow = True
                    continue
                start = (seed["phase"] - 2 * uc + 16 * b) % EPOCH_SAMPLES
                blocks.append(Block(len(blocks), sat, seed["prn"], bin_index, start, frequency))
    return Window(blocks, sat_overflow, block_overflow)


# ----------------------------------------------------------------------------
# Result records
# ----------------------------------------------------------------------------

def result_record(block, tap, dwell, generation):
    word = ((block.prn - 1) & 0x1F) << 43
    word |= block.cell_phase(tap) << 31
    word |= ((block.frequency >> 8) & 0xFFFF) << 15
    word |= (dwell & 0x1F) << 10
    word |= (block.sat & 0xF) << 6
    word |= (block.bin & 0x1F) << 1
    word |= generation & 1
    return word


def unpack_result(word):
    return {
        "prn":    ((word >> 43) & 0x1F) + 1,
        "phase":  (word >> 31) & 0xFFF,
        "freq":   lane.to_signed(word >> 15, 16),
        "dwell":  (word >> 10) & 0x1F,
        "sat":    (word >> 6) & 0xF,
        "bin":    lane.to_signed(word >> 1, 5),
        "gen":    word & 1,
    }


class Result:
    def __init__(self, partition, epoch_start, record, batch):
        self.partition = partition
        self.epoch_start = epoch_start
        self.record = record
        self.batch = batch


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

MAX_WRAPS = 511


def load_g0(start_phase, partition, r_word, wraps):
    """g0 of a dwell that starts wraps common epochs after the reference sample."""
    r = lane.to_signed(r_word, 12)
    wraps = min(wraps, MAX_WRAPS)
    n = EPOCH_SAMPLES * wraps + PART_STAGGER * partition + lane.START_SAMPLE
    drift = (n * r + (1 << 23)) >> 24
    return (start_phase + PART_STAGGER * partition + lane.START_SAMPLE + drift) % EPOCH_SAMPLES


def dwell_cells(prn, g0, w, i_values, q_values):
    """Accumulators of one dwell, 8 (I, Q) pairs; pos(k) = (g0 + k - 64) mod 4,092."""
    steps = np.arange(EPOCH_SAMPLES - lane.START_SAMPLE, dtype=np.int64)
    position = (g0 + steps) % EPOCH_SAMPLES
    octant = ((steps * w) % (1 << 24)) >> 21
    table = np.array(lane.OCTANT_TABLE, dtype=np.int64)
    cos = table[octant, 0]
    sin = table[octant, 1]
    i_in = np.asarray(i_values, dtype=np.int64)[lane.START_SAMPLE:]
    q_in = np.asarray(q_values, dtype=np.int64)[lane.START_SAMPLE:]
    i_wiped = i_in * cos + q_in * sin
    q_wiped = q_in * cos - i_in * sin
    chips = np.array(lane.ca_code(prn), dtype=np.int64)
    cells = []
    for tap in range(TAPS):
        sign = 1 - 2 * chips[((position + 2 * tap) % EPOCH_SAMPLES) // 4]
        cells.append((lane.to_signed(int(np.sum(sign * i_wiped)), 16),
                      lane.to_signed(int(np.sum(sign * q_wiped)), 16)))
    return cells


# ----------------------------------------------------------------------------
# Sample stream
# ----------------------------------------------------------------------------

class Stream:
    """Sample codes ({I, Q}, two bits each) by front-end count since the
    release of fe_rst_n, repeated with their own length."""

    def __init__(self, codes):
        codes = np.asarray(codes, dtype=np.int64)
        if len(codes) % EPOCH_SAMPLES:
            raise ValueError("stream length is not a whole number of epochs")
        values = np.array(lane.SAMPLE_VALUES, dtype=np.int64)
        self.codes = codes
        self.i_values = values[(codes >> 2) & 3]
        self.q_values = values[codes & 3]

    def epoch(self, start):
        """Sample values k = 0 to 4,091 of the epoch starting at front-end count start."""
        index = (start + np.arange(EPOCH_SAMPLES)) % len(self.codes)
        return self.i_values[index], self.q_values[index]


def start_count(count):
    """Front-end count of the first marked sample at or after count."""
    return -(-count // EPOCH_SAMPLES) * EPOCH_SAMPLES


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self, number):
        self.number = number
        self.slots = []
        self.bank = {}
        self.generation = 0
        self.reference = 0
        self.taken = -1
        self.lanes = [None] * LANES
        self.last_assigned = -1

    def live(self, slot):
        for tap in range(TAPS):
            if self.bank.get(8 * slot + tap, (UNDECIDED, 0, 0))[0] == UNDECIDED:
                return True
        return False

    def any_live(self):
        return any(self.live(slot) for slot in range(len(self.slots)))

    def next_block(self, lane_number):
        count = len(self.slots)
        held = {slot for n, slot in enumerate(self.lanes) if n != lane_number and slot is not None}
        for step in range(1, count + 1):
            slot = (self.last_assigned + step) % count
            if slot not in held and self.live(slot):
                return slot
        return None

    def assign(self, lane_number):
        slot = self.next_block(lane_number)
        self.lanes[lane_number] = slot
        if slot is not None:
            self.last_assigned = slot

    def switch(self, window, reference):
        self.slots = window.partition_blocks(self.number)
        self.bank = {}
        self.generation ^= 1
        self.reference = reference
        self.lanes = [None] * LANES
        self.last_assigned = -1
        for lane_number in range(LANES):
            self.assign(lane_number)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """One stretch of samples from a start of the common sample index.

    The stretch starts at a marked sample, front-end count first_count since
    the release of fe_rst_n (a multiple of 4,092). Sample index a counts from
    0 there, so n is a mod 4,092. A batch is given with L, the samples that
    the core had taken when its last seed was transferred, or BEFORE_START.
    Loads always arrive in time. Partition generations carry over from the
    stretch before, and are all 0 after a core reset.
    """

    def __init__(self, stream, registers=None, generations=None, first_count=0):
        if first_count % EPOCH_SAMPLES:
            raise ValueError("a stretch starts at a marked sample")
        self.stream = stream
        self.first_count = first_count
        self.registers = registers or Registers()
        self.register_changes = []
        self.partitions = [Partition(p) for p in range(PARTS)]
        for part, generation in zip(self.partitions, generations or [0] * PARTS):
            part.generation = generation
        self.batches = []
        self.results = []
        self.decisions = {}
        self.done_at = None
        self.decided_to = -1

    def add_batch(self, last_index, seed_words):
        window = expand_batch(seed_words)
        self.batches.append((last_index, window))
        return window

    def generations(self):
        return [part.generation for part in self.partitions]

    def set_registers(self, at, registers):
        """Thresholds from sample index at on."""
        self.register_changes.append((at, registers))

    def registers_at(self, index):
        current = self.registers
        for at, registers in self.register_changes:
            if at <= index:
                current = registers
        return current

    def epoch_starts(self, first, last):
        starts = []
        for p in range(PARTS):
            start = PART_STAGGER * p
            while start <= last:
                if start >= first:
                    starts.append((start, p))
                start += EPOCH_SAMPLES
        return sorted(starts)

    def run(self, end, stop_when_done=False):
        """Decide every epoch start up to and including sample index end."""
        for start, p in self.epoch_starts(self.decided_to + 1, end):
            self._epoch_start(self.partitions[p], start)
            self.decided_to = start
            if self.done_at is None and self.window_finished():
                self.done_at = start
                if stop_when_done:
                    return start
        self.decided_to = max(self.decided_to, end)
        return self.done_at

    def window_finished(self):
        if not self.batches:
            return False
        newest = len(self.batches) - 1
        return all(part.taken == newest and not part.any_live() for part in self.partitions)

    def _pending_batch(self, part, start):
        chosen = None
        for number, (last_index, _) in enumerate(self.batches):
            if start >= max(last_index, 0) + 32 and number > part.taken:
                chosen = number
        return chosen

    def _epoch_start(self, part, start):
        registers = self.registers_at(start)
        pending = self._pending_batch(part, start)
        dumped = [n for n in range(LANES) if part.lanes[n] is not None]
        decisions = 0

        # dumps of the epoch that ends here, lane 0 first
        dwell_start = start - EPOCH_SAMPLES
        if dumped:
            i_values, q_values = self.stream.epoch(self.first_count + dwell_start)
        for lane_number in dumped:
            block = part.slots[part.lanes[lane_number]]
            _, w, r = lane.load_words(block.start_phase, part.number, block.frequency)
            wraps = dwell_start // EPOCH_SAMPLES - part.reference // EPOCH_SAMPLES
            g0 = load_g0(block.start_phase, part.number, r, wraps)
            cells = dwell_cells(block.prn, g0, w, i_values, q_values)
            for tap, (acc_i, acc_q) in enumerate(cells):
                decisions += self._decide(part, block, tap, acc_i, acc_q, start, registers)
            if pending is None:
                part.assign(lane_number)

        if decisions:
            common = start // EPOCH_SAMPLES
            self.decisions[common] = self.decisions.get(common, 0) + decisions

        # window switch
        if pending is not None:
            part.taken = pending
            # A last seed before the start refers to the epoch before it.
            last_index, window = self.batches[pending]
            part.switch(window, EPOCH_SAMPLES * (last_index // EPOCH_SAMPLES))

    def _decide(self, part, block, tap, acc_i, acc_q, start, registers):
        address = 8 * block.slot + tap
        state, dwell, llr_sum = part.bank.get(address, (UNDECIDED, 0, 0))
        if state != UNDECIDED:
            return 0
        delta = lane.llr_delta(lane.envelope(acc_i, acc_q), registers.llr_offset,
                               registers.llr_shift)
        llr_sum = lane.saturate(llr_sum + delta, 24)
        dwell = min(dwell + 1, 31)
        if llr_sum >= registers.accept:
            state = ACCEPTED
        elif llr_sum <= -registers.reject:
            state = REJECTED
        part.bank[address] = (state, dwell, llr_sum)
        if state == ACCEPTED:
            record = result_record(block, tap, dwell, part.generation)
            self.results.append(Result(part.number, start, record, part.taken))
        return 1


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest():
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # expansion order, overflow, partition and slot
    seeds = [pack_seed(5, 100, 1000 * 256, 3, 1, 125)]
    seeds += [pack_seed(6, 4095, -2000 * 256, 0, 0, 10)]
    window = expand_batch(seeds)
    check(len(window.blocks) == 3 + 1, "blocks of a small batch")
    check(window.blocks[0].bin == -1 and window.blocks[2].bin == 1, "bin order")
    check(window.blocks[0].start_phase == 94, "block start phase")
    check(window.blocks[3].start_phase == 3, "phase 4,095 reduced by 4,092")
    check(window.blocks[3].partition == 3 and window.blocks[3].slot == 0, "partition and slot")
    check(window.blocks[2].frequency == 1000 * 256 + 2048 * 125, "bin frequency")
    many = [pack_seed(1 + n % 32, 0, 0, 0, 0, 0) for n in range(18)]
    window = expand_batch(many)
    check(window.sat_overflow and len(window.blocks) == 16, "satellite overflow")
    window = expand_batch([pack_seed(1, 0, 0, 1023, 0, 0), pack_seed(2, 0, 0, 20, 0, 0)])
    check(window.block_overflow and len(window.blocks) == 256, "block overflow")
    check(window.blocks[255].sat == 0, "block overflow keeps the first blocks")

    # sweep: every cell accepted at its first dwell, 20 blocks in partition 0
    stream = Stream([0] * EPOCH_SAMPLES)
    engine = Engine(stream, Registers(accept=0, reject=0x400, llr_offset=0))
    engine.add_batch(10, [pack_seed(1, 200, 0, 319, 0, 1, last=True)])
    engine.run(EPOCH_SAMPLES * 6)
    part0 = [r for r in engine.results if r.partition == 0]
    check(len(part0) == 8 * 20, "all cells of partition 0 accepted, %d" % len(part0))
    starts = sorted({r.epoch_start for r in part0})
    check(starts == [8184, 12276, 16368, 20460], "partition 0 dump epochs %s" % starts)
    check(engine.decisions.get(2) == 192, "192 decisions in common epoch 2")
    first = unpack_result(part0[0].record)
    check(first["phase"] == (200 - 638) % 4092 and first["dwell"] == 1, "first record")
    check(first["gen"] == 1, "first window after reset has generation 1")

    # code Doppler from the reference sample, rounded
    r_word = lane.to_unsigned((-30000 * 256 * 11) >> 18, 12)
    check(load_g0(100, 1, r_word, 0) == 100 + 1023 + 64, "no drift within the first epoch")
    check(load_g0(100, 1, r_word, 511) == load_g0(100, 1, r_word, 600), "wraps held at 511")
    drift = (4092 * 100 + 1023 + 64) * lane.to_signed(r_word, 12)
    check(load_g0(100, 1, r_word, 100) == (1187 + ((drift + (1 << 23)) >> 24)) % 4092,
          "drift after 100 epochs")

    # dwell against the lane model's sample-by-sample form, no code rate
    values = [lane.SAMPLE_VALUES[(7 * k + k // 5) % 4] for k in range(EPOCH_SAMPLES)]
    others = [lane.SAMPLE_VALUES[(3 * k + k // 7) % 4] for k in range(EPOCH_SAMPLES)]
    w = lane.load_words(0, 0, 1234 * 256)[1]
    try:
        reference = lane.lane_dwell_reference(5, 4000, w, values, others)
    except TypeError:
        reference = lane.lane_dwell_reference(5, 4000, w, 0, values, others)
    check(dwell_cells(5, 4000, w, values, others) == reference, "dwell against rae_lane")
    check(engine.done_at == 20460, "window finished at %s" % engine.done_at)

    # stretches start on front-end count 0
    check([start_count(c) for c in (0, 1, 1097, 4092, 4093)] == [0, 4092, 4092, 4092, 8184],
          "first marked sample")
    try:
        Engine(stream, first_count=1097)
        check(False, "a stretch off a mark is refused")
    except ValueError:
        pass
    codes = [(7 * k + k // 3) % 16 for k in range(2 * EPOCH_SAMPLES)]
    rotated = codes[EPOCH_SAMPLES:] + codes[:EPOCH_SAMPLES]
    seeds = [pack_seed(3, 900, 1500 * 256, 60, 0, 1, last=True)]
    outcomes = []
    for codes_used, first_count in ((codes, EPOCH_SAMPLES), (rotated, 0)):
        engine = Engine(Stream(codes_used), Registers(accept=0, reject=0, llr_offset=300),
                        first_count=first_count)
        engine.add_batch(10, seeds)
        engine.run(EPOCH_SAMPLES * 3)
        outcomes.append([(r.partition, r.epoch_start, r.record) for r in engine.results])
    check(outcomes[0] == outcomes[1] and outcomes[0], "stream read from the stretch's count")

    # a last seed before the start: switch as L = 0, reference one epoch earlier
    engine = Engine(stream, Registers(accept=0, reject=0x400, llr_offset=0))
    engine.add_batch(BEFORE_START, [pack_seed(1, 200, 0, 319, 0, 1, last=True)])
    engine.run(EPOCH_SAMPLES + 10)
    check([part.taken for part in engine.partitions] == [0, 0, 0, 0], "switch before the start")
    check(all(part.reference == -EPOCH_SAMPLES for part in engine.partitions),
          "reference before the start")
    engine = Engine(stream)
    engine.add_batch(0, [pack_seed(1, 200, 0, 319, 0, 1, last=True)])
    engine.run(EPOCH_SAMPLES - 1)
    check([part.taken for part in engine.partitions] == [-1, 0, 0, 0], "partition 0 waits for 4,092")

    for text in failures:
        print("FAIL " + text)
    print("selftest %s, %d checks failed" % ("passed" if not failures else "FAILED", len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Balmhorn-RAE engine model")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
