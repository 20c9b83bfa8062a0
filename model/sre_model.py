#!/usr/bin/env python3
# ===========================================================================
# sre_model.py  Bit-exact reference model of the pixel path
# ===========================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

LINE = 2048
POSITIONS = 2 * LINE
MIN_PERIOD = 2144
JOIN_WINDOW = 4
HISTORY_MAX = 6
COEFF_SETS = 4
TAPS = 9
SAMPLE_MAX = 16383

TRAIL = 0
LEAD = 1

# STATUS bits
TRAIL_SHORT = 1 << 0
TRAIL_LONG = 1 << 1
TRAIL_STRAY = 1 << 2
TRAIL_EARLY = 1 << 3
LEAD_SHORT = 1 << 4
LEAD_LONG = 1 << 5
LEAD_STRAY = 1 << 6
LEAD_EARLY = 1 << 7
SKEW = 1 << 8

SHORT_BIT = (TRAIL_SHORT, LEAD_SHORT)
LONG_BIT = (TRAIL_LONG, LEAD_LONG)
STRAY_BIT = (TRAIL_STRAY, LEAD_STRAY)
EARLY_BIT = (TRAIL_EARLY, LEAD_EARLY)

IDENTITY = [256, 0, 0, 0, 0, 0, 0, 0, 0]


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def registered(line, shift):
    index = np.clip(np.arange(LINE) - shift, 0, LINE - 1)
    return line[index]


def interleave(trail, lead):
    row = np.empty(POSITIONS, dtype=np.int64)
    row[0::2] = trail
    row[1::2] = lead
    return row


def coefficient_set(gain, sets=COEFF_SETS):
    return (gain * sets) >> 3


def class_sums(rows):
    """Nine symmetric sums for every position of five interleaved rows."""
    padded = np.pad(np.asarray(rows, dtype=np.int64), ((0, 0), (2, 2)), mode="edge")
    sums = np.zeros((TAPS, POSITIONS), dtype=np.int64)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            sums[3 * abs(dy) + abs(dx)] += padded[dy + 2, 2 + dx:2 + dx + POSITIONS]
    assert sums.max() < 1 << 16
    return sums


def round_saturate(acc):
    return np.clip((acc + 128) >> 8, 0, SAMPLE_MAX)


def filter_line(trail_rows, lead_rows, shift_trail, shift_lead, coeff_even, coeff_odd):
    """Output line of 2,048 pairs from rows dy = -2 .. +2."""
    rows = [interleave(registered(t, shift_trail), registered(l, shift_lead))
            for t, l in zip(trail_rows, lead_rows)]
    sums = class_sums(rows)
    even = np.asarray(coeff_even, dtype=np.int64) @ sums[:, 0::2]
    odd = np.asarray(coeff_odd, dtype=np.int64) @ sums[:, 1::2]
    return round_saturate(even), round_saturate(odd)


# ---------------------------------------------------------------------------
# Register file as the core sees it
# ---------------------------------------------------------------------------

class Registers:
    """Register values written before the first line and held after it.

    The shadow sets reach the core through the commit that a core reset
    leaves pending, at the first line start.
    """

    def __init__(self, enable=1, delay=0, shift_trail=0, shift_lead=0, coeff=None):
        self.values = dict(enable=enable, delay=delay, shift_trail=shift_trail,
                           shift_lead=shift_lead)
        self.coeff = [list(c) for c in (coeff or [IDENTITY] * COEFF_SETS)]


# ---------------------------------------------------------------------------
# Core: pairing, framing, history and output timing
# ---------------------------------------------------------------------------

class Pair:
    def __init__(self, first, accepted):
        self.first = first
        self.accepted = accepted
        self.joined = [None, None]
        self.index = None
        self.config = None
        self.coeff = None
        self.history = 0
        self.output = False
        self.cut = None
        self.done = [False, False]
        self.damaged = False

    def base(self):
        """Time base P, once every live array has joined."""
        live = (TRAIL, LEAD) if self.config["delay"] == 0 else (TRAIL,)
        if any(self.joined[x] is None for x in live):
            return None
        shifts = (self.config["shift_trail"], self.config["shift_lead"])
        return max(self.joined[x] + max(1 - shifts[x], 0) for x in live)


class Core:
    def __init__(self, registers):
        self.registers = registers
        self.history = 0
        self.enabled = False
        self.reset_commit = True
        self.active = [[0] * TAPS for _ in range(COEFF_SETS)]
        self.armed = [False, False]
        self.fresh = [False, False]
        self.open_line = [False, False]
        self.count = [0, 0]
        self.last_sol = [None, None]
        self.line_end = [None, None]
        self.line_pair = [None, None]
        self.last_detection = -1 << 30
        self.window = None
        self.pairs = []
        self.next_index = 0
        self.lines = {}
        self.gains = {}
        self.status = []

    # line start
    def open_pair(self, cycle):
        values = dict(self.registers.values)
        if self.reset_commit:
            self.active = [list(c) for c in self.registers.coeff]
            self.reset_commit = False
        pair = Pair(cycle, bool(values["enable"]))
        pair.config = values
        if pair.accepted:
            pair.index = self.next_index
            self.next_index += 1
            pair.coeff = [list(c) for c in self.active]
            pair.history = self.history
            pair.output = self.history >= 4 + values["delay"]
            self.enabled = True
            for x in (TRAIL, LEAD):
                self.lines[(x, pair.index)] = np.zeros(LINE, dtype=np.int64)
        else:
            self.history = 0
            self.enabled = False
            self.armed = [False, False]
            self.open_line = [False, False]
        self.pairs.append(pair)
        self.window = pair
        return pair

    def step(self, cycle, inputs):
        """inputs[x] = (valid, sol, gain, data) at the port in this cycle."""
        errors = 0
        sol = [inputs[x][0] and inputs[x][1] for x in (TRAIL, LEAD)]

        # pair window
        window = self.window
        closing = False
        if window is not None and cycle == window.first + JOIN_WINDOW + 1:
            if window.accepted and None in window.joined:
                errors |= SKEW
            self.window = None
            closing = True
        joining = [False, False]
        for x in (TRAIL, LEAD):
            if not sol[x] or cycle <= self.last_detection:
                continue
            if self.window is None:
                if closing:
                    continue
                self.open_pair(cycle)
            if self.window.joined[x] is None:
                self.window.joined[x] = cycle
                joining[x] = True
        window = self.window

        # framing checks
        for x in (TRAIL, LEAD):
            valid, start, gain, data = inputs[x]
            if joining[x] and window.accepted and not self.armed[x]:
                self.armed[x] = True
                self.fresh[x] = True
            if not self.armed[x]:
                continue
            if sol[x]:
                if self.open_line[x]:
                    errors |= EARLY_BIT[x]
                    continue
                if not self.fresh[x] and cycle - self.last_sol[x] < MIN_PERIOD:
                    errors |= EARLY_BIT[x]
                self.fresh[x] = False
                self.last_sol[x] = cycle
                if not joining[x]:
                    continue
                self.open_line[x] = True
                self.count[x] = 1
                self.line_pair[x] = window
                self.lines[(x, window.index)][0] = data
                self.gains[(x, window.index)] = gain
            elif self.open_line[x]:
                if not valid:
                    errors |= SHORT_BIT[x]
                    continue
                pair = self.line_pair[x]
                self.lines[(x, pair.index)][self.count[x]] = data
                self.count[x] += 1
                if self.count[x] == LINE:
                    self.open_line[x] = False
                    self.line_end[x] = cycle
                    pair.done[x] = True
                    if all(pair.done) and not pair.damaged:
                        self.history = min(self.history + 1, HISTORY_MAX)
            elif valid:
                if self.line_end[x] is not None and cycle == self.line_end[x] + 1:
                    errors |= LONG_BIT[x]
                else:
                    errors |= STRAY_BIT[x]

        # detection and recovery
        if errors:
            detection = cycle + 2
            self.status.append((detection, errors))
            self.history = 0
            self.armed = [False, False]
            self.open_line = [False, False]
            self.line_end = [None, None]
            self.window = None
            self.last_detection = detection
            for pair in self.pairs:
                if pair.accepted and not all(pair.done):
                    pair.damaged = True
                if pair.cut is None or pair.cut > detection:
                    pair.cut = detection
        return errors

    # output lines
    def outputs(self):
        """{cycle: (sol, even, odd)} for every pair that leaves the block."""
        result = {}
        for pair in self.pairs:
            if not (pair.accepted and pair.output):
                continue
            base = pair.base()
            if base is None:
                continue
            n = pair.index
            d = pair.config["delay"]
            trail_rows = [self.lines[(TRAIL, n - 2 + dy)] for dy in range(-2, 3)]
            lead_rows = [self.lines[(LEAD, n - d - 2 + dy)] for dy in range(-2, 3)]
            set_even = coefficient_set(self.gains[(TRAIL, n - 2)])
            set_odd = coefficient_set(self.gains[(LEAD, n - d - 2)])
            even, odd = filter_line(trail_rows, lead_rows,
                                    pair.config["shift_trail"], pair.config["shift_lead"],
                                    pair.coeff[set_even], pair.coeff[set_odd])
            for j in range(LINE):
                cycle = base + j + 6
                if pair.cut is not None and cycle > pair.cut:
                    break
                result[cycle] = (j == 0, int(even[j]), int(odd[j]))
        return result

    @staticmethod
    def latency(pair, j):
        d = pair.config["delay"]
        live = (TRAIL, LEAD) if d == 0 else (TRAIL,)
        shifts = (pair.config["shift_trail"], pair.config["shift_lead"])
        newest = max(pair.joined[x] + min(max(j + 1 - shifts[x], 0), LINE - 1) for x in live)
        return pair.base() + j + 6 - (newest + 1)


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

class Stimulus:
    """Port values of both arrays, cycle by cycle."""

    def __init__(self, cycles, rng):
        self.cycles = cycles
        self.valid = np.zeros((2, cycles), dtype=np.int64)
        self.sol = np.zeros((2, cycles), dtype=np.int64)
        self.gain = rng.integers(0, 8, size=(2, cycles))
        self.data = rng.integers(0, SAMPLE_MAX + 1, size=(2, cycles))

    def line(self, array, start, gain, data, cut_at=None):
        """One line of 2,048 samples, or of cut_at samples."""
        length = cut_at if cut_at is not None else LINE
        for k in range(length):
            self.valid[array, start + k] = 1
            self.sol[array, start + k] = int(k == 0)
            self.gain[array, start + k] = gain
            self.data[array, start + k] = data[k]

    def stray(self, array, cycle):
        self.valid[array, cycle] = 1

    def inputs(self, cycle):
        return [(int(self.valid[x, cycle]), int(self.sol[x, cycle]),
                 int(self.gain[x, cycle]), int(self.data[x, cycle])) for x in (TRAIL, LEAD)]


def run(registers, stimulus):
    core = Core(registers)
    for cycle in range(stimulus.cycles):
        core.step(cycle, stimulus.inputs(cycle))
    return core, core.outputs()


# ---------------------------------------------------------------------------
# Golden vectors
# ---------------------------------------------------------------------------

def random_kernel(rng):
    """Sharpening kernel near unity gain, with some full-scale taps."""
    taps = [int(v) for v in rng.integers(-48, 49, size=TAPS)]
    taps[0] = 256 - sum(taps[1:]) + int(rng.integers(-16, 17))
    taps[0] = max(-512, min(511, taps[0]))
    return taps


def scenario_delay_two(rng):
    """d = 2, leading 3 cycles early, shifts 3 and 1, trailing line cut short."""
    coeff = [random_kernel(rng) for _ in range(COEFF_SETS)]
    coeff[2] = [192, 0, 0, 0, 16, 0, 0, 0, 0]
    coeff[3] = [511, -512, 511, -512, 511, -512, 511, -512, 511]
    registers = Registers(enable=1, delay=2, shift_trail=3, shift_lead=1, coeff=coeff)
    lines = 8
    start = 16
    stimulus = Stimulus(start + lines * MIN_PERIOD + 64, rng)
    gains = [[3, 1], [5, 6], [0, 7], [2, 4], [6, 5], [1, 0], [7, 2], [4, 3]]
    for n in range(lines):
        trail_sol = start + 3 + n * MIN_PERIOD
        lead_sol = trail_sol - 3
        flat = n == 4
        trail = np.full(LINE, 8192) if flat else rng.integers(0, SAMPLE_MAX + 1, size=LINE)
        lead = np.full(LINE, 8192) if flat else rng.integers(0, SAMPLE_MAX + 1, size=LINE)
        last = n == lines - 1
        stimulus.line(TRAIL, trail_sol, gains[n][0], trail, cut_at=1500 if last else None)
        stimulus.line(LEAD, lead_sol, gains[n][1], lead)
    return registers, stimulus


def scenario_delay_zero(rng):
    """d = 0, leading 4 cycles late, shifts 0 and 4, leading stray after the last line."""
    coeff = [random_kernel(rng) for _ in range(COEFF_SETS)]
    coeff[1] = [511] * TAPS
    coeff[3] = [-512] * TAPS
    registers = Registers(enable=1, delay=0, shift_trail=0, shift_lead=4, coeff=coeff)
    lines = 6
    start = 16
    period = MIN_PERIOD + 6
    stimulus = Stimulus(start + lines * period + 64, rng)
    gains = [[0, 1], [2, 3], [4, 5], [6, 7], [1, 2], [3, 0]]
    for n in range(lines):
        trail_sol = start + n * period
        lead_sol = trail_sol + 4
        high = n == 3
        trail = np.full(LINE, SAMPLE_MAX) if high else rng.integers(0, SAMPLE_MAX + 1, size=LINE)
        lead = np.full(LINE, SAMPLE_MAX) if high else rng.integers(0, SAMPLE_MAX + 1, size=LINE)
        stimulus.line(TRAIL, trail_sol, gains[n][0], trail)
        stimulus.line(LEAD, lead_sol, gains[n][1], lead)
    last_lead = start + (lines - 1) * period + 4
    stimulus.stray(LEAD, last_lead + LINE + 1)
    return registers, stimulus


SCENARIOS = {
    "golden_delay_two": (scenario_delay_two, 11),
    "golden_delay_zero": (scenario_delay_zero, 12),
}


def register_writes(registers):
    """AXI writes that set the register file before the first line."""
    writes = []
    for s in range(COEFF_SETS):
        for i in range(TAPS):
            writes.append((0x100 + 0x40 * s + 4 * i, registers.coeff[s][i] & 0x3FF))
    values = registers.values
    config = values["delay"] | values["shift_trail"] << 4 | values["shift_lead"] << 8
    writes.append((0x008, config))
    writes.append((0x004, values["enable"]))
    return writes


def write_vectors(path, name, registers, stimulus, outputs, command):
    """Header word, register writes, then one word a cycle.

    Word layout, 68 bits: trailing {valid, sol, gain[2:0], data[13:0]} in
    [67:49], leading in [48:30], expected {valid, sol, odd, even} in [29:0].
    """
    writes = register_writes(registers)
    words = [len(writes) << 32 | stimulus.cycles]
    words += [address << 32 | data for address, data in writes]
    for cycle in range(stimulus.cycles):
        word = 0
        for x in (TRAIL, LEAD):
            valid, sol, gain, data = stimulus.inputs(cycle)[x]
            word = word << 19 | valid << 18 | sol << 17 | gain << 14 | data
        if cycle in outputs:
            sol, even, odd = outputs[cycle]
            word = word << 30 | 1 << 29 | int(sol) << 28 | odd << 14 | even
        else:
            word <<= 30
        words.append(word)
    with open(path, "w") as handle:
        handle.write(f"// {name}.hex  Golden pixel vectors\n")
        handle.write(f"// Generated by: {command}\n")
        for word in words:
            handle.write(f"{word:017x}\n")


# ---------------------------------------------------------------------------
# Self-check of the arithmetic
# ---------------------------------------------------------------------------

def flat_output(value, coeff):
    rows = [np.full(LINE, value)] * 5
    even, odd = filter_line(rows, rows, 0, 0, coeff, coeff)
    return int(even[1000]), int(odd[1000])


def self_check():
    assert flat_output(8192, [192, 0, 0, 0, 16, 0, 0, 0, 0]) == (8192, 8192)
    assert flat_output(16383, IDENTITY) == (16383, 16383)
    assert flat_output(16383, [511] * TAPS) == (16383, 16383)
    assert flat_output(16383, [-512] * TAPS) == (0, 0)
    assert flat_output(1, [128, 0, 0, 0, 0, 0, 0, 0, 0]) == (1, 1)
    assert flat_output(1, [127, 0, 0, 0, 0, 0, 0, 0, 0]) == (0, 0)

    # edge replication and registration
    trail = np.arange(LINE) * 2
    lead = np.arange(LINE) * 2 + 1
    rows = [trail] * 5
    neighbours = [0, 256, 0, 0, 0, 0, 0, 0, 0]
    even, odd = filter_line(rows, [lead] * 5, 0, 0, neighbours, neighbours)
    assert even[0] == 1 and even[5] == 20 and odd[LINE - 1] == 8189
    even, odd = filter_line(rows, [lead] * 5, 2, 0, IDENTITY, IDENTITY)
    assert list(even[:4]) == [0, 0, 0, 2]

    # latency figure over every legal skew, shift and delay
    worst = 0
    for d in range(3):
        for skew in range(-4, 5):
            for st in range(5):
                for sl in range(5):
                    pair = Pair(100, True)
                    pair.config = dict(delay=d, shift_trail=st, shift_lead=sl)
                    pair.joined = [100, 100 + skew]
                    for j in range(LINE):
                        worst = max(worst, Core.latency(pair, j))
    assert worst <= 9, worst
    print(f"model self-check passed, worst latency {worst} cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["check", "golden"])
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    self_check()
    if args.command == "check":
        return 0
    command = "python3 model/sre_model.py golden --out " + args.out
    for name, (build, seed) in SCENARIOS.items():
        rng = np.random.default_rng(seed)
        registers, stimulus = build(rng)
        core, outputs = run(registers, stimulus)
        path = Path(args.out) / f"{name}.hex"
        path.parent.mkdir(parents=True, exist_ok=True)
        write_vectors(path, name, registers, stimulus, outputs, command)
        lines = sum(1 for cycle, value in outputs.items() if value[0])
        errors = " ".join(f"{bits:03x}@{cycle}" for cycle, bits in core.status) or "none"
        print(f"{path}: {stimulus.cycles} cycles, {len(outputs)} pairs, "
              f"{lines} output lines, status {errors}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
