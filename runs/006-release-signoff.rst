.. ===========================================================================
.. 006-release-signoff.rst  Sign-off of a clean build
.. ===========================================================================

006 Sign-off of a clean build
=============================

A fresh checkout of commit 497ca21, with an empty build folder, was built
by ``make gds views`` from synthesis to the merged GDS and the hand-off
views in 48 seconds on 8 threads, and then signed off with
``signoff run signoff/tallapoosa_sre.toml --record`` on 10 cores in 35
minutes. The own checks followed on the final layout.

::

    PASS  structure    7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed, 2084 s
    N/A   record       14 figures were written to runs/signoff.csv
    SIGNOFF PASS tallapoosa_sre: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

    check_floorplan: PASS, 12 checks
    PASS overflow        0 tracks (limit 0)
    PASS crowded_gcells  0.010% of Metal2-Metal4 gcells over 90% usage
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    clk      skew 0.175 ns (slow), 0.060 ns (fast)
    axi_clk  skew 0.023 ns (slow), 0.010 ns (fast), alignment -0.007 ns

The structure check, which failed in run 004, passes with the unread
inputs listed. The lock check was not applicable, because the checkout
stood outside the tree that holds the locked limits. Against run 004,
setup slack moved from +1.313 to +1.293 ns and hold from +0.124 to
+0.128 ns, after the last hold repair on extracted wires.
