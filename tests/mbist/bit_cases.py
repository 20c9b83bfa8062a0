#!/usr/bin/env python3
# ===========================================================================
# bit_cases.py  Stuck-at runs on every tested bit of every macro
# ===========================================================================

# The first failure reports the lowest failing bit of a word, so each bit of
# each macro is made the only failing bit of one run. A wrong bit number in
# any compare unit then fails a run. The lines follow cases.txt.

STRIPS = ["u_trail0", "u_trail1", "u_lead0", "u_lead1", "u_lead2"]

for macro, strip in enumerate(STRIPS):
    for bit in range(56):
        address = (macro * 211 + bit * 37) % 1024
        fault = "stuck_at_1" if bit % 2 else "stuck_at_0"
        name = f"bit_{macro}_{bit:02d}"
        print(f"{name:<12} {fault:<10} {strip:<8} {address:<4} {bit:<2} {macro} {address:<4} {bit:<2} -")
