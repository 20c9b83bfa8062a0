.. ===========================================================================
.. 044-eco-record.rst  Sign-off of trial T28 with --record
.. ===========================================================================

044 Sign-off of trial T28 with ``--record``
===========================================

Run 044 is the complete sign-off with ``--record`` of trial T28 (run 043),
the layout of commit 41c7003: the ECO's words formed from shared terms,
the compare trees gated by ``check``, and the patch passing the loads of
full start nets on. The ECO stage was built in one go (``make eco-layout
eco-final eco-views``, 8 threads, 21 min 41 s). The sign-off took 37 min 52
s with 8 cores, beside the kit's density rules (``make eco-density``, 4
cores, 36 min 42 s), the project's own checks, the equivalence checker's
proof and the scan shift's power on the same layout.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        42 of 42 items passed, 235 s
    PASS  clocks       16 of 16 items passed, 318 s
    PASS  frozen       6 of 6 items passed, 365 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  lvs          10 of 10 items passed, 1652 s
    PASS  drc          3 of 3 items passed, 2263 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 44.799 (at most 44.43)
        fail placed_cells: 37868 (at most 37751)
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 29 passed; open:
    goals; not applicable: rebuilt, levels, faults, record

The goals' lines are shortened: the sign-off also printed the pending
rows as they stood when it started, those of run 039, which this run's
commit replaces. ``runs/signoff.csv`` was rewritten with this run's
figures.

Against run 039 (T22): setup slack +0.868 ns (func, slow; +0.939), hold
+0.120 ns (fast; +0.118), hold +0.360 ns (func, slow; +0.367), power
44.799 mW (45.077), 37,868 placed cells (38,373): 3,567 added, 2,150
removed, none moved or resized. 7,699 nets routed again (8,086), 2,606 mm
of wire (2,711 mm), static drop 0.072% on VDD (0.074%), 0 DRC markers,
LVS clean. The clock slew's worst pin is 145.49 ps at the typical corner
(146.05 ps), on a result register of u_lead2's compare unit. Mutants 29 of
30 and 18 of 20 in the default draw, 29 of 30 and 19 of 20 in the draw of
seed 2 (``--only mutants --seed 2``).

The draw of seed 3 caught 28 of 30 and 19 of 20: besides two rows of the
specification's mutant table, ``check`` stuck at 0 on leaf 46 of u_lead2's
compare tree survived, since no held-word case failed that bit in macro 4.
Commit 3e63d8c adds that case. With it (``--only bench,mutants``), the
draw of seed 3 catches 29 of 30 and 19 of 20 and the default draw still 29
of 30 and 18 of 20, with the bench's figures unchanged.

The recovery slack in the shift mode, the figure that the sign-off keeps
for that mode, is +27.679 ns (+28.679), and in the functional mode
+2.730 ns (+3.364), both now to the reset pin of a word register of
u_trail1. The last eight nets of that reset path, the buffered nets
ahead of the register, have the loads they had in release 1.3, and two of them
(``net4454`` and ``net4502``) are in ``make eco-route-diff``'s list of
start nets that the router changed on its own, which is the likely cause;
their wires were not compared with release 1.3's.

Density
-------

``make eco-density`` fails on TopMetal2 alone, the chip's layer, as on
runs 036 and 039:

::

    FAIL  drc          3 of 4 items passed, 2199 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
        density [%]: 25.00.' at (1269.84, 797.58) in tallapoosa_sre

Metal2 and its fill cover 40.90% of the die and 25.44% of the window at
(800, 400), the lowest (``make check-fill``).

Project checks
--------------

``make eco-own-checks`` (5 min 48 s) passes but for congestion:

::

    check_floorplan: PASS, 14 checks
    FAIL overflow        36 tracks (limit 0)
    FAIL crowded_gcells  17 of 147710, 0.0115% of Metal2-Metal4 gcells
    over 90% usage (ECO limit 0.010%)
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    check_fill: PASS, 0 layers differ
    lef_pins: PASS, 199 pins and 264 shapes equal

Clock skew over all sinks is 0.258 ns at the slow corner and 0.105 ns at
the fast one (limit 0.29 ns). The timing with the fill, from the flow's
extraction, is setup +0.545 ns at the slow corner (without the fill
+0.627 ns, at u_lead2's macro pin ``A_DIN[35]``) and hold +0.112 ns at the
fast corner.

Power with the memory test running (``make eco-test-power``): 57.798 mW,
static drop 0.072% on VDD and 0.026% on VSS. With the SRAMs priced at their
schedule (``make eco-power-schedule``): 58.702 mW on the workload and
68.694 mW with the memory test. ``make eco-route-diff``: 1,248 start nets
changed as the ECO asked, 733 changed by the router alone, 32,688
unchanged. ``make eco-power-diff`` splits the ECO's +0.807 mW into -0.416
mW of removed cells, +0.929 mW of added ones and +0.293 mW on kept cells.

``make eco-equiv`` proved the patched RTL against the ECO's synthesis and
that synthesis against the layout (exit 0 after 16 s). ``make
eco-shift-power``: 16.59 mW, 0.553 nC a cycle, static drop 0.172% on VDD
and 0.078% on VSS; the decap rule asks 4.61 nF of the 4.70 nF placed.
