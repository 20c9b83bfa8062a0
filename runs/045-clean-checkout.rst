.. ===========================================================================
.. 045-clean-checkout.rst  make signoff and release run from a clean checkout
.. ===========================================================================

045 make signoff and the release run from a clean checkout of 3e63d8c
=====================================================================

Run 045 is ``make signoff`` in a clean checkout of commit 3e63d8c, which
holds run 044's record and one more bench case, with the lock in place and
an empty build folder, at 8 threads. Run 046 is ``signoff run
signoff/tallapoosa_sre_eco1.toml --release``, with a folder of its own, on
the ECO level that run 045 had built in the same checkout, started once run
045's ECO stage had ended and run beside run 045's sign-off of the ECO
level. Commit 3e63d8c builds the layout of commit 41c7003 (trial T28),
which run 044 signed off with ``--record``. Continuous integration ran at
low priority beside the first part of run 045 (``.ci/run`` with an empty
HOME on commit 3e63d8c: passed, 9 min 19 s).

Release 1.3's level
-------------------

The checkout rebuilt release 1.3's final DEF byte for byte, and its
sign-off passed:

::

    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    own checks: pass
    power_schedule: workload     engine   43.993 mW  schedule   57.896 mW
    power_schedule: memory test  engine   50.036 mW  schedule   60.934 mW
    start digest: PASS, build/pnr/6_final.def has b3885dd39465439a4c5f0784
    184926438016439a687910962508639e9db26681, equal to release 1.3

The ECO level
-------------

The ECO stage of the checkout gave the patch of run 044 (3,139 cells
added, 2,144 logic cells and 6 registers removed), the frozen table of the
commit, and a final DEF equal byte for byte to that of run 044 (sha256
34aa5c119cba1583...), with the same 1,176,457 fill squares (8,160 of them
the ECO's denser Metal2 fill). The two GDS files have the same 12,098,364
records and differ in 215 of them, the library's and the structures'
headers (one BGNLIB and 214 BGNSTR records), which hold the dates of
writing.

Its sign-off gave the verdict of run 044, with the record check passing
against run 044's figures:

::

    PASS  electrical   19 of 19 items passed, 148 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  frozen       6 of 6 items passed, 360 s
    PASS  drc          3 of 3 items passed, 2021 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 44.799 (at most 44.43)
        fail placed_cells: 37868 (at most 37751)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 30 passed; open:
    goals; not applicable: rebuilt, levels, faults

The goals' lines are shortened: the sign-off prints each pending row after
its figure.

``make signoff`` took 116 min 21 s and failed on the ECO's project checks
alone, whose congestion check fails as in run 044 (36 tracks, 17 crowded
gcells, 0.0115%); the floorplan, scan shift, reset state, clock, fill,
fill timing and pin checks passed. The checkout's other ECO steps gave run
044's figures: the equivalence checker's proof (exit 0 after 9 s), the
memory test's power (57.798 mW, drop 0.072% on VDD and 0.026% on VSS), the
scan shift (16.59 mW, 0.553 nC a cycle), the power with the SRAMs at their
schedule (58.702 mW on the workload, 68.694 mW with the memory test) and
733 start nets changed by the router alone:

::

    shift_power: PASS, 16.59 mW, 0.553 nC a cycle, drop VDD 2.070 mV, VSS
    0.931 mV
    power_schedule: workload     engine   44.799 mW  schedule   58.702 mW
    power_schedule: memory test  engine   57.798 mW  schedule   68.694 mW
    changed by the router alone     733
    make signoff failed:
      eco-own-checks

Release run
-----------

Run 046, ``signoff run --release`` of the ECO level (24 min 7 s with 8
cores, beside run 045's sign-off of the ECO level), failed on the two
goals alone, since a release run takes no open item:

::

    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        42 of 42 items passed, 150 s
    PASS  clocks       16 of 16 items passed, 248 s
    PASS  frozen       6 of 6 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1181 s
    FAIL  goals        4 of 6 items passed, 0 s
        fail power_mw: 44.799 (at most 44.43)
        fail placed_cells: 37868 (at most 37751)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 30 passed; failed:
    goals; not applicable: rebuilt, levels, faults
