.. ===========================================================================
.. 036-eco-record.rst  Sign-off of the ECO layout of commit 92808bd
.. ===========================================================================

036 Sign-off of the ECO layout of commit 92808bd
================================================

Run 036 is the complete sign-off, with ``--record``, of the ECO level
``tallapoosa_sre_eco1`` on the layout of commit 92808bd (trial T20 of run
035), followed by the project's own checks, the equivalence checker's
proofs, the power runs, the kit's density rules and the list of wires that
the router changed on its own, all on the same layout. The sign-off took
60 minutes with 8 cores, beside the density run with 4.

Sign-off
--------

The run passed 29 checks. Only the goals on power and placed cells stay
open, each under its row in ``signoff/pending``; no check failed. An
excerpt of its report:

::

    PASS  electrical   19 of 19 items passed, 298 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  frozen       6 of 6 items passed, 379 s
    PASS  clocks       16 of 16 items passed, 411 s
    PASS  ir           2 of 2 items passed, 1029 s
    PASS  lvs          10 of 10 items passed, 1525 s
    PASS  routing      6 of 6 items passed, 2014 s
    PASS  mutants      2 of 2 items passed, 2145 s
    PASS  rtl          7 of 7 items passed, 2360 s
    PASS  drc          3 of 3 items passed, 3605 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.077 (at most 44.43)
        fail placed_cells: 38373 (at most 37751)
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 29 passed; open:
    goals; not applicable: rebuilt, levels, faults, record

Its figures: setup slack +0.939 ns (func, slow), hold slack +0.118 ns
(fast), shift setup +28.679 ns, power 45.077 mW, 38,373 placed cells
(3,944 added, 2,022 removed, none moved or resized), 8,086 nets routed
again, static drop 0.074% on VDD and 0.047% on VSS, and 0 DRC markers. The
mutant check catches 29 of 30 and 18 of 20; coverage is 100% of lines
and 99.7% of branches. The run wrote its figures to ``runs/signoff.csv``.

Project checks
--------------

``make eco-own-checks`` passed the floorplan check, the scan shift against
the ECO's chain view, the reset state, the clock skew, the fill, the
timing with fill and the pins, and failed the congestion of the
incremental global route:

::

    check_floorplan: PASS, 14 checks
    FAIL overflow        246 tracks (limit 0)
    FAIL crowded_gcells  30 of 147710, 0.0203% of Metal2-Metal4 gcells
    over 90% usage (ECO limit 0.010%)
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    clk        5528      1.597    1.405    1.678    0.273
    PASS slow
    PASS fast
    check_fill: PASS, 0 layers differ
    fill_timing: func  slow setup with fill   0.772 ns, without   0.862 ns
    fill_timing: func  fast hold  with fill   0.111 ns, without   0.108 ns
    lef_pins: PASS, 199 pins and 264 shapes equal

``make eco-equiv`` proved the patched RTL equal to the ECO's synthesis and
that synthesis equal to the layout, with copies of clock gates allowed
(exit 0 after 17 s). ``make eco-test-power`` gave 58.83 mW with the memory
test running and a static drop of 0.074% on VDD. ``make eco-shift-power``,
on the sign-off's typical parasitics, found 0.558 nC a shift cycle, so the
decap rule asks 4.65 nF, and 4.68 nF is placed (10.1 times the switched
capacitance); the shift's static drop is 0.175% on VDD.
``make eco-power-schedule`` gave 58.98 mW on the workload and 69.73 mW
with the memory test, with the macros priced by their schedule (engine:
45.08 and 58.83 mW).

Wires that the router changed
-----------------------------

``make eco-route-diff`` compares every routed start net of the final DEF
with release 1.3's. Of 36,819 routed start nets, 32,678 keep their wires,
1,340 changed because the ECO gave them to the router (a pin changed, a
pin's cell was added or resized, or the net took the clock tree's rule),
and 779 changed that the ECO did not ask for: the detailed router moved
them as it cleared the way for the ECO's 3,944 new nets. No cell of
release 1.3 moved or changed its master. The sign-off's frozen check
counts 8,086 nets routed again by its own measure, which was not split
this way.

Density
-------

``make eco-density`` ran the kit's DRC with its density rules on the
ECO's GDS (56 minutes, 4 cores) and failed on two rules:

::

    FAIL  drc          3 of 5 items passed, 3363 s
        fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and
        Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area
        [%]: 25.00' at (1200.00, 800.00) in tallapoosa_sre
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
        density [%]: 25.00.' at (1269.84, 797.58) in tallapoosa_sre

TM2.c failed on every layout since run 010: TopMetal2 holds nothing of the
block and belongs to the chip. M2Fil.h is new. A count of the GDS shapes
on Metal2 and its filler layer gives 24.94% in the 800 um window centred at
(1,200, 800) on this layout, against 25.67% on release 1.3's; the ECO's
wires and cells changed the Metal2 fill there. It stands in
``signoff/pending``; a denser Metal2 fill was not tried, since the fill
is part of the database that this run signed off.
