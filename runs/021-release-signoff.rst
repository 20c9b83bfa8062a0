.. ===========================================================================
.. 021-release-signoff.rst  Sign-off and release of commit 4b46eed
.. ===========================================================================

021 Sign-off and release of commit 4b46eed
==========================================

Two fresh checkouts of commit 4b46eed, each placed beside the tree that
holds the locked limits and with an empty build folder of its own, were
built from synthesis to GDS and hand-off views at the same time. The
synthesized netlist, the final DEF and the metal fill of both came out
byte for byte equal to those of runs 019 and 020.

Run 021 is ``make signoff`` on the first checkout, 48 minutes in all:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  slack        42 of 42 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 309 s
    PASS  ir           2 of 2 items passed, 611 s
    PASS  lvs          10 of 10 items passed, 868 s
    PASS  routing      6 of 6 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 2008 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    check_floorplan: PASS, 13 checks
    check_congestion: PASS
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    check_fill: PASS, 0 layers differ
    fill_timing: func  slow setup with fill   1.361 ns, without   1.374 ns
    fill_timing: func  fast hold  with fill   0.090 ns, without   0.089 ns
    fill_timing: shift slow setup with fill  28.227 ns, without  28.396 ns
    fill_timing: func  slow setup test logic, 138 registers, with fill   1.872 ns
    lef_pins: PASS, 199 pins and 264 shapes equal
    own checks: pass

Run 022 is ``signoff run --release`` on the second checkout, after
``make gds views`` (9 minutes), in 19 minutes:

::

    PASS  slack        42 of 42 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 289 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  lvs          10 of 10 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1024 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  routing      6 of 6 items passed, 1137 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The report of run 022 marks it a release, with no check left out and
nothing pending. Its record check compared every figure with
``runs/signoff.csv`` of run 020 and found each within its bound.

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit
4b46eed with an empty HOME in 3 minutes 46 seconds.

Not run: the kit's extra DRC rules, which the sign-off leaves out at a
release of over 10,000 cells; they passed in runs 019, 020 and 021, which
are not releases.
