.. ===========================================================================
.. 029-eco-release-layout.rst  Sign-off of the ECO layout of release 1.4
.. ===========================================================================

029 Sign-off of the ECO layout of release 1.4
=============================================

Run 029 is the complete sign-off, with ``--record``, of the ECO level
``tallapoosa_sre_eco1`` on the layout built from commit f2b3c2e (trial T9
of run 028), followed by the project's own checks, the equivalence
checker's proof and the power runs of that layout. The ECO took 6 minutes
from the patch to the routed rows and 13 more for the metal fill, the
final stage and the views. The ``--record`` run wrote the ECO level's rows
of ``runs/signoff.csv``.

Patch and layout
----------------

The patch compared 13,654 points and found 411 that differ (295 macro
input pins, 116 register inputs), 63 new registers and 6 dropped ones. It
added 3,299 cells and removed 1,661, and its own compare on new random
words found no point that differs. The following table gives the cells
of the final layout.

======================================  ========
Cells                                   Count
======================================  ========
placed cells of release 1.3             36,451
added by the patch (63 registers)        3,299
removed by the patch                     1,661
added by the repairs, hold buffers         415
added by the repairs, other buffers        687
clock leaf buffers                           9
placed cells of the ECO                 39,200
start cells moved or resized                 0
======================================  ========

The new registers went into the five shortest clk chains, which hold 789
and 788 flops. The decap fell from 4.69 nF to 4.55 nF, since the new cells
took 5,625 decap and filler cells' sites.

Sign-off
--------

The run took 52 minutes and failed on the clock slew of the new
registers and on two goals. An excerpt of its report:

::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  slack        42 of 42 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 186 s
    FAIL  clocks       14 of 16 items passed, 256 s
        fail slew/func/typ_1p20V_25C: 234.35 ps (at most 150),
        u_line_store.u_lead1.u_compare.test_background[1]$_DFF_PP0_/CLK;
        45 of 6022 pins over
    PASS  gatesim      24 of 24 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 334 s
    PASS  power        4 of 4 items passed, 395 s
    PASS  frozen       6 of 6 items passed, 407 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  rtl          7 of 7 items passed, 1418 s
    PASS  drc          3 of 3 items passed, 3110 s
    FAIL  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.133 (at most 44.43)
        fail placed_cells: 39200 (at most 37751)
    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 28 passed;
    failed: clocks, goals

Its figures: setup slack +0.853 ns, hold slack +0.103 ns, power 45.133 mW,
31,801 cells after synthesis and 703,050 um2 of cell area. The mutant check
left four of 30 and three of 20 control mutants alive (bars 26 and 14),
three of them nodes of a compare unit's tree of pairs. The memory test run
(``make eco-test-power``) drew 58.72 mW with a static drop of 0.071% on
VDD.

Project checks
--------------

``make eco-own-checks`` passed the scan shift against the ECO's chain
view, the reset state, the fill, the timing with fill and the pins, and
failed three checks:

::

    FAIL keepout_empty            2 shapes inside, first wire of net2914
    FAIL overflow        305 tracks (limit 0)
    FAIL crowded_gcells  26 of 147710, 0.0176% of Metal2-Metal4 gcells over
    90% usage (ECO limit 0.010%)
    FAIL slow: clk skew 1.451 ns over 0.29 ns
    FAIL fast: clk skew 0.563 ns over 0.29 ns
    fill_timing: func  slow setup with fill   0.610 ns, without   0.668 ns
    fill_timing: func  fast hold  with fill   0.115 ns, without   0.094 ns
    fill_timing: shift slow setup with fill  28.346 ns, without  28.523 ns
    lef_pins: PASS, 199 pins and 264 shapes equal

The floorplan check's keep-out item judges a wire by its box, and its layer
item stops on the router's wire objects, so it cannot judge a routed DEF.
``make eco-equiv`` ended after 772 s without an answer (exit 2).
``make eco-shift-power`` gave 18.6 mW and 0.619 nC a cycle, with the SRAMs
enabled in 32% of the shift cycles, so the decap rule asks 5.16 nF against
4.55 nF placed. ``make eco-power-schedule`` stopped on the sign-off report's
two DEFs.

Open
----

The goal on placed cells and the clock slew of the new leaves fail, and
so do three of the project's checks. Each stands in ``signoff/pending``
with its cause. The ECO level is therefore not signed off. The kit's
density rules were not run on this layout, and the mutant draws of seeds 2
and 3 were not run on the ECO level's RTL.
