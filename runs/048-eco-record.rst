.. ===========================================================================
.. 048-eco-record.rst  Sign-off of trial T35 with --record
.. ===========================================================================

048 Sign-off of trial T35 with ``--record``
===========================================

Run 048 is the complete sign-off with ``--record`` of trial T35 (run 047),
the layout of commit d5e3cf9: the ECO of release 1.4 with the mended
commit path and the split of one clock gate copy's net after routing. The
ECO stage was built from that commit in the build folder that this run's
machine started empty (``make eco-layout eco-views``, 8 threads). The
sign-off took 50 min with 8 cores, beside the kit's density rules (``make
eco-density``, 4 cores, 44 min), the project's own checks, the
equivalence checker's proof, the four-state bench runs and the power runs
on the same layout.

Sign-off
--------

::

    PASS  crossings    6 of 6 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 231 s
    PASS  slack        42 of 42 items passed, 245 s
    PASS  frozen       6 of 6 items passed, 393 s
    PASS  clocks       16 of 16 items passed, 429 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  lvs          10 of 10 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 2021 s
    PASS  drc          3 of 3 items passed, 2993 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 44.939 (at most 44.43)
        fail placed_cells: 38200 (at most 37751)
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 29 passed; open:
    goals; not applicable: rebuilt, levels, faults, record

The goals' lines are shortened: the sign-off also printed the pending
rows as they stood when it started, which this run's commit replaces.
``runs/signoff.csv`` was rewritten with this run's figures.

Against run 044 (T28): setup slack +1.216 ns (func, slow; +0.868), hold
+0.123 ns (fast; +0.120), hold +0.361 ns (func, slow; +0.360), power
44.939 mW (44.799), 38,200 placed cells (37,868): 3,964 added, 2,215
removed, none moved or resized. 8,398 nets routed again (7,699), 2,668 mm
of wire (2,606 mm), static drop 0.071% on VDD (0.072%), 0 DRC markers,
LVS clean. The clock slew's worst pin is 145.42 ps at the typical corner
(145.49 ps), on a result register of u_lead2's compare unit. The recovery
slack is +27.669 ns in the shift mode, the mode's least (+27.679), and
+2.760 ns in the functional mode (+2.730). Mutants 28 of 30 and 18 of 20
in the default draw; the survivors are ``pair_open`` stuck at 0,
``word_b`` of u_lead1, and the AXI address and data registers. The RTL
check rests 521 of 19,610 compare points on random cycles.

Density
-------

``make eco-density`` fails on TopMetal2 alone, the chip's layer, as on
runs 036, 039 and 044:

::

    FAIL  drc          3 of 4 items passed, 2659 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
        density [%]: 25.00.' at (1269.84, 797.58) in tallapoosa_sre

Metal2 and its fill cover 40.75% of the die and 25.25% of the window at
(800, 400), the lowest (``make eco-check-fill``).

Project checks
--------------

``make eco-own-checks`` passes but for congestion:

::

    check_floorplan: PASS, 14 checks
    FAIL overflow        151 tracks (limit 0)
    FAIL crowded_gcells  20 of 147710, 0.0135% of Metal2-Metal4 gcells
    over 90% usage (ECO limit 0.010%)
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    check_fill: PASS, 0 layers differ
    lef_pins: PASS, 199 pins and 264 shapes equal

16 of the 20 crowded gcells are the start's own, below the northern
macros' pin edge; the tracks over capacity lie where the compare units of
u_lead1 and u_lead2 meet their result registers. Clock skew over all
sinks is 0.263 ns at the slow corner and 0.106 ns at the fast one (limit
0.29 ns). The timing with the fill, from the flow's extraction, is setup
+0.948 ns at the slow corner (without the fill +1.071 ns) and hold +0.110
ns at the fast corner.

``make eco-equiv`` proved the patched RTL against the ECO's synthesis and
that synthesis against the layout, the second with the registers free
(exit 0 after 15 s). ``make eco-sim`` passed all 12 bench runs in four
states, and ``make check-eco-frozen`` found the frozen table equal to the
patch's removed cells.

Power with the memory test running (``make eco-test-power``): 58.079 mW,
static drop 0.071% on VDD and 0.028% on VSS. With the SRAMs priced at
their schedule (``make eco-power-schedule``): 58.842 mW on the workload
and 68.975 mW with the memory test. ``make eco-shift-power``: 16.70 mW,
0.557 nC a cycle, static drop 0.172% on VDD and 0.078% on VSS; the decap
rule asks 4.64 nF of the 4.69 nF placed. ``make eco-route-diff``: 1,347
start nets changed as the ECO asked, 871 changed by the router alone,
32,386 unchanged. ``make eco-power-diff`` splits the ECO's +0.947 mW into
-0.408 mW of removed cells, +1.006 mW of added ones and +0.348 mW on kept
cells.

Release 1.3's level was not signed off again in this run; its workload
power (43.993 mW, ``signoff run --only power``) and its scan shift
(``make shift-power``: 15.55 mW, 0.518 nC a cycle, 4.32 nF asked of 4.69
nF) were measured on the rebuilt start for the two splits above. Compared
by instance name, the ECO's added cells draw 1.31 mW in the shift of
trial T33, its removed cells drew 0.38 mW, and its kept cells drew 0.90
mW more; that comparison was made by a script that is not committed.

Clean rebuild
-------------

A second clone of commit d5e3cf9, with the lock copied in and its own
empty build folder, ran ``make eco-views`` (8 threads). Its
``5_4_fill.def`` and final DEF are byte-identical to this run's (sha256
``180a15bb560a73f7...`` for the final DEF), and so are its netlist, LEF,
slow Liberty, functional SDC and scan chain views. Its GDS differs only
in 216 date records (215 BGNSTR and 1 BGNLIB). No ``make signoff`` and no
``signoff run --release`` ran from a clean checkout on this layout.
