.. ===========================================================================
.. 011-release-signoff.rst  Sign-off and release of commit 5edb49c
.. ===========================================================================

011 Sign-off and release of commit 5edb49c
==========================================

A fresh checkout of commit 5edb49c, placed beside the tree that holds the
locked limits and with an empty build folder, was built from synthesis to
GDS, metal fill and hand-off views and signed off by ``make signoff``
(run 011, 50 minutes). The synthesized netlist and the final DEF came out
byte for byte equal to those of runs 008 and 009, and every figure lay
within the record of run 009. The project's own checks passed on the same
layout. The same checkout then passed ``signoff run
signoff/tallapoosa_sre.toml --release`` (run 012).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  slack        42 of 42 items passed, 110 s
    PASS  lvs          10 of 10 items passed, 714 s
    PASS  drc          3 of 3 items passed, 1934 s
    PASS  goals        3 of 3 items passed, 0 s
            die_area_um2: 4.0512e+06 (at most 4.0512e+06)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    check_floorplan: PASS, 13 checks
    check_congestion: PASS
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    own checks: pass

Run 012, the release bars on the same checkout:

::

    PASS  mutants      2 of 2 items passed, 228 s
    PASS  lvs          10 of 10 items passed, 719 s
    PASS  drc          3 of 3 items passed, 743 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The report of run 012 marks it a release, with no check left out and
nothing pending. It took 13 minutes, since the release leaves out the
kit's extra DRC rules, which passed in runs 009 and 011.

Hold margin and scan enable
---------------------------

The table gives the figures of the derived hold margin and the timed scan
enable (run record 008) before them, in run 007, and in run 011.

========================================  ============  ============
Figure                                    Run 007       Run 011
========================================  ============  ============
hold repair margin                        0.1 ns        0.07 ns
hold buffers                              1,694         1,056
placed cells                              35,831        35,193
standard-cell area                        664,965 um2   659,661 um2
power on the workload                     50.6 mW       50.5 mW
hold slack, fast corner                   +0.128 ns     +0.108 ns
hold slack, slow corner                   +0.408 ns     +0.267 ns
setup slack, slow corner                  +1.293 ns     +1.295 ns
timed endpoints                           34,960        40,821
scan enable, latest arrival (slow)        7.751 ns      7.737 ns
scan enable, worst slack (slow, shift)    not timed     +32.840 ns
========================================  ============  ============

``make hold-margin`` on the layout of run 011 gave a worst difference of
0.037 ns between the flow's view after detailed routing and sign-off near
the limit, inside the 0.07 ns margin.

Not run
-------

The kit's density rules are not part of this sign-off; run 010 ran them on
the filled GDS. Not run at all: IR drop with the chip's grid, glitch power,
scan fault coverage and sign-off of the typical corner.
