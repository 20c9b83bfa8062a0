#!/usr/bin/env python3
# ===========================================================================
# word_model.py  Coupling faults within one word under the memory test
# ===========================================================================

import argparse
import sys

import numpy as np

WIDTH = 56
ONES = (1 << WIDTH) - 1
SHOWN_MISSES = 5

INVERSION = 0
IDEMPOTENT = 1
STATE = 2
CLASS_NAMES = ["CFin", "CFid", "CFst"]

# ---------------------------------------------------------------------------
# Sequences
# ---------------------------------------------------------------------------


def stripe(order):
    return sum(1 << bit for bit in range(WIDTH) if (bit >> (order - 1)) & 1)


def march(prefix, zero):
    one = zero ^ ONES
    return [
        (prefix + "M0", [("w", zero)]),
        (prefix + "M1", [("r", zero), ("w", one)]),
        (prefix + "M2", [("r", one), ("w", zero)]),
        (prefix + "M3", [("r", zero), ("w", one)]),
        (prefix + "M4", [("r", one), ("w", zero)]),
        (prefix + "M5", [("r", zero)]),
    ]


def stripe_element(order):
    background = stripe(order)
    inverse = background ^ ONES
    walk = [background, ONES, inverse, 0, inverse, ONES, background, 0]
    return (f"B{order}", [(op, word) for word in walk for op in ("w", "r")])


# Element names carry their background, which the report groups by
def background_of(name):
    return name.split(".")[0] if name.startswith("B") else "solid"


# On one word the address order of an element makes no difference
WORD_TEST = march("", 0) + [stripe_element(order) for order in range(1, 7)]

# Release 1.3, where a March value of 0 puts 1 on the odd bits
RELEASE_13 = march("", 0) + march("B1.", stripe(1))

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# One row for every ordered pair, class, trigger and forced value. For
# CFin and CFid the trigger is 1 for an up transition of the aggressor,
# for CFst it is the aggressor state. CFin has no forced value.
KINDS = ([(INVERSION, trigger, 0) for trigger in (1, 0)]
         + [(IDEMPOTENT, trigger, forced) for trigger in (1, 0) for forced in (0, 1)]
         + [(STATE, state, forced) for state in (0, 1) for forced in (0, 1)])

rows = [(aggressor, victim) + kind
        for aggressor in range(WIDTH) for victim in range(WIDTH) if aggressor != victim
        for kind in KINDS]
faults = np.array(rows, dtype=np.int64)
FAULT_COUNT = len(faults)

# Every fault from each start value of (aggressor, victim)
STARTS = [(0, 0), (0, 1), (1, 0), (1, 1)]
instances = np.repeat(faults, len(STARTS), axis=0)
starts = np.tile(np.array(STARTS, dtype=np.int64), (FAULT_COUNT, 1))

aggressor_mask = np.left_shift(np.uint64(1), instances[:, 0].astype(np.uint64))
victim_mask = np.left_shift(np.uint64(1), instances[:, 1].astype(np.uint64))
kind = instances[:, 2]
trigger = instances[:, 3].astype(bool)
forced = instances[:, 4].astype(bool)
start_word = (np.where(starts[:, 0] == 1, aggressor_mask, np.uint64(0))
              | np.where(starts[:, 1] == 1, victim_mask, np.uint64(0)))

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------


def flatten(elements):
    return [(name, op, word) for name, ops in elements for op, word in ops]


def fault_free_error(operations):
    """Return why a good word fails the sequence, or None."""
    stored = None
    for index, (name, op, word) in enumerate(operations):
        if op == "w":
            stored = word
        elif stored is None:
            return f"operation {index} ({name}) reads before the first write"
        elif stored != word:
            return f"operation {index} ({name}) reads {stored:014x} and expects {word:014x}"
    return None


def first_detection(operations):
    """Operation index of the first failing read of each instance, or -1."""
    stored = start_word.copy()
    first = np.full(len(stored), -1, dtype=np.int64)

    for index, (_, op, word) in enumerate(operations):
        word = np.uint64(word)
        if op == "r":
            first[(stored != word) & (first < 0)] = index
            continue

        aggressor_old = (stored & aggressor_mask) != 0
        aggressor_new = (word & aggressor_mask) != 0
        victim_old = (stored & victim_mask) != 0
        victim_written = (word & victim_mask) != 0

        transition = np.where(trigger, ~aggressor_old & aggressor_new, aggressor_old & ~aggressor_new)
        sensitized = np.where(kind == STATE, aggressor_new == trigger, transition)
        sensitized &= victim_written == victim_old

        victim_faulty = np.where(kind == INVERSION, ~victim_old, forced)
        victim = np.where(sensitized, victim_faulty, victim_written)
        stored = (word & ~victim_mask) | np.where(victim, victim_mask, np.uint64(0))

    return first


def evaluate(operations):
    """Detecting operation of each fault, from its last start to fail, or -1."""
    first = first_detection(operations).reshape(FAULT_COUNT, len(STARTS))
    return np.where((first >= 0).all(axis=1), first.max(axis=1), -1)


def describe(row):
    aggressor, victim, fault_class, fault_trigger, fault_forced = row
    if fault_class == STATE:
        effect = f"state {fault_trigger}, forced {fault_forced}"
    else:
        effect = "up" if fault_trigger else "down"
        if fault_class == IDEMPOTENT:
            effect += f", forced {fault_forced}"
    return f"a={aggressor} v={victim} {CLASS_NAMES[fault_class]} {effect}"


# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Coupling faults within one word under the memory test")
parser.add_argument("--leave-out", action="append", default=[], metavar="ELEMENT",
                    help="element name (M0 to M5, B1 to B6) or operation index to drop")
args = parser.parse_args()

# Indices count operations of the full sequence
operations = flatten(WORD_TEST)
names = [name for name, _ in WORD_TEST]
for item in args.leave_out:
    if item not in names and not (item.isdigit() and int(item) < len(operations)):
        parser.error(f"no element or operation {item}, elements are {' '.join(names)}, "
                     f"operations 0 to {len(operations) - 1}")
dropped = {int(item) for item in args.leave_out if item.isdigit()}
operations = [operation for index, operation in enumerate(operations)
              if operation[0] not in args.leave_out and index not in dropped]
elements = list(dict.fromkeys(name for name, _, _ in operations))

# ---------------------------------------------------------------------------
# Word test
# ---------------------------------------------------------------------------

print(f"sequence: {len(elements)} elements, {len(operations)} operations a word"
      + (f", left out {' '.join(args.leave_out)}" if args.leave_out else ""))

error = fault_free_error(operations)
if error:
    print(f"word_model: FAIL a fault-free word fails, {error}")
    sys.exit(1)

found_at = evaluate(operations)
found = found_at >= 0

for number, name in enumerate(CLASS_NAMES):
    members = faults[:, 2] == number
    print(f"{name:<5} found {found[members].sum():6d} of {members.sum():6d}")

# First background to find each fault
backgrounds = list(dict.fromkeys(background_of(name) for name in elements))
columns = backgrounds + ["missed"]
column_of_operation = np.array([backgrounds.index(background_of(name)) for name, _, _ in operations])
column = np.where(found, column_of_operation[np.maximum(found_at, 0)], len(backgrounds))

print("first found by " + " ".join(f"{name:>6}" for name in columns))
for number, name in enumerate(CLASS_NAMES):
    counts = np.bincount(column[faults[:, 2] == number], minlength=len(columns))
    print(f"{name:<14} " + " ".join(f"{count:6d}" for count in counts))
counts = np.bincount(column, minlength=len(columns))
print(f"{'all':<14} " + " ".join(f"{count:6d}" for count in counts))

# ---------------------------------------------------------------------------
# Release 1.3 for comparison
# ---------------------------------------------------------------------------

previous = flatten(RELEASE_13)
previous_found = int((evaluate(previous) >= 0).sum())
print(f"release 1.3: {len(previous)} operations a word, {previous_found} of {FAULT_COUNT} faults found")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

total = int(found.sum())
if total == FAULT_COUNT == WIDTH * (WIDTH - 1) * 10:
    print(f"word_model: PASS {total} of {FAULT_COUNT} faults found")
    sys.exit(0)

misses = "; ".join(describe(faults[index]) for index in np.flatnonzero(~found)[:SHOWN_MISSES])
print(f"word_model: FAIL {total} of {FAULT_COUNT} faults found, missed {misses}")
sys.exit(1)
