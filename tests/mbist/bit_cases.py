#!/usr/bin/env python3
# ===========================================================================
# bit_cases.py  Generated runs on single bits and bit pairs
# ===========================================================================

# The lines follow cases.txt, each with the background of its first failure.

import sys

STRIPS = ["u_trail0", "u_trail1", "u_lead0", "u_lead1", "u_lead2"]

# ---------------------------------------------------------------------------
# Stuck-at on every tested bit
# ---------------------------------------------------------------------------

# The first failure reports the lowest failing bit of a word, so each bit of
# each macro is made the only failing bit of one run. A wrong bit number in
# any compare unit then fails a run. The solid background finds them all.

for macro, strip in enumerate(STRIPS):
    for bit in range(56):
        address = (macro * 211 + bit * 37) % 1024
        fault = "stuck_at_1" if bit % 2 else "stuck_at_0"
        name = f"bit_{macro}_{bit:02d}"
        print(f"{name:<12} {fault:<10} {strip:<8} {address:<4} {bit:<2} {macro} {address:<4} {bit:<2} "
              f"expect_background=0")

# ---------------------------------------------------------------------------
# Operations on one word
# ---------------------------------------------------------------------------

# Every operation that one address takes in the test, in order, as
# (background, operation, value of the bit). March C- runs on the solid
# background 0, and stripe background k gives bit i the value of bit k - 1
# of i.


def march_operations():
    operations = [(0, "w", 0)]
    for read, write in [(0, 1), (1, 0), (0, 1), (1, 0)]:
        operations += [(0, "r", read), (0, "w", write)]
    operations.append((0, "r", 0))
    return operations


def stripe_operations(bit):
    operations = []
    for background in range(1, 7):
        stripe = (bit >> (background - 1)) & 1
        for value in [stripe, 1, 1 - stripe, 0, 1 - stripe, 1, stripe, 0]:
            operations += [(background, "w", value), (background, "r", value)]
    return operations


def operations(bit):
    return march_operations() + stripe_operations(bit)


# ---------------------------------------------------------------------------
# Coupling within one word
# ---------------------------------------------------------------------------

# Effect on the victim of a write that leaves its value unchanged, from
# (class, aggressor before, aggressor after, victim). None leaves it.
def coupling_effect(fault, before, after, victim):
    rise = before == 0 and after == 1
    fall = before == 1 and after == 0
    kind, _, detail = fault.partition("_")
    if kind == "inversion":
        triggered = rise if detail == "rise" else fall
        return 1 - victim if triggered else None
    if kind == "idempotent":
        trigger, forced = detail.split("_")
        triggered = rise if trigger == "rise" else fall
        return int(forced) if triggered else None
    state, forced = (int(part) for part in detail.split("_"))
    return forced if after == state else None


# Background of the first read that sees the fault, or None where no read
# does. Unwritten cells hold None, which differs from every value.
def first_failure(fault, aggressor, victim):
    held = {aggressor: None, victim: None}
    for (background, operation, value), (_, _, victim_value) in zip(operations(aggressor), operations(victim)):
        if operation == "w":
            before = held[aggressor]
            written = victim_value
            if held[victim] == written:
                effect = coupling_effect(fault, before, value, written)
                if effect is not None:
                    written = effect
            held[aggressor] = value
            held[victim] = written
        elif held[victim] != victim_value:
            return background
    return None


COUPLING = ["inversion_rise", "inversion_fall",
            "idempotent_rise_0", "idempotent_rise_1", "idempotent_fall_0", "idempotent_fall_1",
            "state_0_0", "state_0_1", "state_1_0", "state_1_1"]

# Neighbours, the top tested bit, the two halves, and pairs whose lowest
# differing index bit is each of the six. 10 and 53 differ in every bit.
PAIRS = [(0, 1), (54, 55), (0, 32), (23, 55), (10, 53),
         (53, 55), (51, 55), (47, 55), (39, 55)]

ORDERED = [pair for first, second in PAIRS for pair in [(first, second), (second, first)]]

run = 0
for number, fault in enumerate(COUPLING):
    for order, (aggressor, victim) in enumerate(ORDERED):
        macro = (number + order) % len(STRIPS)
        address = (macro * 211 + run * 37) % 1024
        background = first_failure(fault, aggressor, victim)
        if background is None:
            sys.exit(f"bit_cases: {fault} from bit {aggressor} to bit {victim} is never read wrong")
        name = f"{fault}_{aggressor}_{victim}"
        print(f"{name:<22} {fault:<17} {STRIPS[macro]:<8} {address:<4} {victim:<2} {macro} {address:<4} {victim:<2} "
              f"fault_aggressor={aggressor},expect_background={background}")
        run += 1
