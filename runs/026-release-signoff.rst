.. ===========================================================================
.. 026-release-signoff.rst  Sign-off and release of commit c4986a8
.. ===========================================================================

026 Sign-off and release of commit c4986a8
==========================================

Commit c4986a8 holds the record that run 025 renewed. Two fresh checkouts
of it, each placed beside the tree that holds the locked limits and with
an empty build folder of its own, were built from synthesis to GDS and
hand-off views at the same time. The synthesized netlist, the placed and
final DEFs and the metal fill of both came out byte for byte equal to
those of run 025. The congestion check of both builds passed with 0
overflow and 0.004% of the Metal2 to Metal4 gcells over 90%.

The first sign-offs of the two checkouts ran side by side with a density
run of the same GDS, and the machine ran out of memory in their DRC steps:
the kernel stopped the sign-off of the second checkout, and that of the
first stopped with it. Nothing was changed, and the sign-offs were run
again one after the other on the same builds.

Run 026 is ``make signoff`` on the first checkout, 44 minutes:

::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  slack        42 of 42 items passed, 117 s
    PASS  power        4 of 4 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 413 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  lvs          10 of 10 items passed, 1021 s
    PASS  routing      6 of 6 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 2288 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    check_floorplan: PASS, 14 checks
    PASS ties                     262 tie cells, 231 shared
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    check_fill: PASS, 0 layers differ
    fill_timing: func  slow setup with fill   1.346 ns, without   1.391 ns
    fill_timing: func  fast hold  with fill   0.111 ns, without   0.104 ns
    fill_timing: shift slow setup with fill  28.411 ns, without  28.593 ns
    fill_timing: func  slow setup test logic, 138 registers, with fill   1.711 ns
    lef_pins: PASS, 199 pins and 264 shapes equal
    own checks: pass

The goals held ``power_mw`` at 43.99 (at most 46.3) and ``placed_cells``
at 36,451 (at most 37,000), and the record check compared every figure of
run 025 within its 2%.

Run 027 is ``signoff run --release`` on the second checkout, 22 minutes
after its build:

::

    PASS  mutants      2 of 2 items passed, 374 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  rtl          7 of 7 items passed, 932 s
    PASS  lvs          10 of 10 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1095 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  routing      6 of 6 items passed, 1316 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The report of run 027 marks it a release, with no check left out and
nothing pending. The kit's extra DRC rules, which the sign-off leaves out
at a release of this size, passed in runs 025 and 026, which are not
releases.
