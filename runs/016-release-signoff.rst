.. ===========================================================================
.. 016-release-signoff.rst  Sign-off and release of commit 8322449
.. ===========================================================================

016 Sign-off and release of commit 8322449
==========================================

A fresh checkout of commit 8322449, placed beside the tree that holds the
locked limits and with an empty build folder, was built from synthesis to
GDS and hand-off views and signed off by ``make signoff`` (run 016, 58
minutes). The synthesized netlist and the final DEF, fill included, came
out byte for byte equal to those of runs 013 to 015. The project's own
checks passed on the same layout.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 218 s
    PASS  slack        42 of 42 items passed, 159 s
    PASS  lvs          10 of 10 items passed, 1037 s
    PASS  routing      6 of 6 items passed, 1733 s
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    check_floorplan: PASS, 13 checks
    check_congestion: PASS
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    check_fill: PASS, 0 layers differ
    fill_timing: func  slow setup with fill   1.232 ns, without   1.273 ns
    fill_timing: func  fast hold  with fill   0.102 ns, without   0.099 ns
    fill_timing: shift slow setup with fill  26.976 ns, without  27.149 ns
    fill_timing: shift fast hold  with fill   0.102 ns, without   0.099 ns
    own checks: pass

Run 017, the release bars on the same checkout, on 7 cores in 32
minutes:

::

    PASS  slack        42 of 42 items passed, 231 s
    PASS  lvs          10 of 10 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1716 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The report of run 017 marks it a release, with no check left out and
nothing pending. A release run does not take ``--record`` ("CI and
releases compare figures with the record; write it in a run of your
own"), so run 018 is the complete sign-off of a second clean checkout of
commit 8322449, with the build of run 016 copied in, under ``--record``.
It passed in 51 minutes on 7 cores and wrote the figures of this layout
to ``signoff.csv``:

::

    PASS  drc          3 of 3 items passed, 3038 s
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not
            compared
    SIGNOFF PASS tallapoosa_sre: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

Figures
-------

The figures of run 016 against those of run 011, the sign-off of release
1.0, are given in the following table.

========================================  ============  ============
Figure                                    Run 011       Run 016
========================================  ============  ============
setup slack, func, slow (sign-off)        +1.295 ns     +1.295 ns
hold slack, fast (sign-off)               +0.108 ns     +0.108 ns
hold slack, slow (sign-off)               +0.267 ns     +0.267 ns
setup slack, shift, slow (sign-off)       +27.35 ns     +27.35 ns
setup slack, func, slow, with fill        not measured  +1.232 ns
hold slack, fast, with fill               not measured  +0.102 ns
placed cells                              35,193        35,187
decap cells                               0             115,535
power on the workload                     50.52 mW      50.76 mW
leakage                                   0.013 mW      0.101 mW
static drop, VDD                          0.063%        0.104%
port register skew                        0.063 ns      0.063 ns
mutants caught                            28 of 30,     28 of 30,
                                          18 of 20      18 of 20
========================================  ============  ============

Of the 0.24 mW of added power, 0.09 mW is the decap's leakage and the rest
is switching and internal power from the bench's workload run, whose AXI
master now drives random payloads while its valids are low. The sign-off's
slack is unchanged because its extraction leaves the fill out (run record
013). ``make scan-enable`` on this layout, with the fill in the flow's
extraction, gives a latest arrival of 7.838 ns and a worst slack of
+32.781 ns for the scan enable (7.737 ns and +32.840 ns in run 011,
without fill). ``make hold-margin`` on the same layout, against the
sign-off's hold of run 014, gave a worst difference of 0.038 ns near the
limit, inside the 0.07 ns margin.

Not run
-------

The kit's density rules were not part of these runs; ``make density`` on
the same GDS is run 015. The items that the release notes list as not run
were not checked.
