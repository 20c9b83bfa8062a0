.. ===========================================================================
.. 037-clean-checkout.rst  make signoff and release run from a clean checkout
.. ===========================================================================

037 make signoff and the release run from a clean checkout of 56b5fcb
=====================================================================

Run 037 is ``make signoff`` in a clean checkout of commit 56b5fcb, which
holds run 036's record, with the lock in place and an empty build folder,
at 8 threads. Run 038 is ``signoff run signoff/tallapoosa_sre_eco1.toml
--release``, with a folder of its own, on the ECO level that run 037 had
built in the same checkout, started once run 037's ECO stage had ended and
run beside run 037's sign-off of the ECO level. Commit 56b5fcb builds the
layout of commit 92808bd (trial T20 of run 035), which run 036 signed off
with ``--record``.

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

The ECO stage of the checkout gave a final DEF equal byte for byte to that
of run 036 (sha256 c00e2dd6f341c4b6...). The two GDS files have the same
12,169,341 records and differ in 216 of them, the library's and the
structures' headers (one BGNLIB and 215 BGNSTR records), which hold the
dates of writing.

Its sign-off gave the verdict of run 036, now with the record check
passing against run 036's figures:

::

    PASS  electrical   19 of 19 items passed, 229 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  clocks       16 of 16 items passed, 408 s
    PASS  frozen       6 of 6 items passed, 541 s
    PASS  drc          3 of 3 items passed, 3168 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.077 (at most 44.43)
        fail placed_cells: 38373 (at most 37751)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 30 passed; open:
    goals; not applicable: rebuilt, levels, faults

The project's checks on the ECO layout gave the results of run 036:
``make eco-own-checks`` failed on the congestion alone (246 tracks, 30
crowded gcells) and passed the clock skew, ``make eco-equiv`` passed both
proofs (exit 0 after 17 s), ``make eco-test-power`` passed its power and
drop checks, ``make eco-shift-power`` passed with 0.558 nC a cycle and
the decap rule met (4.65 nF asked, 4.68 nF placed), ``make
eco-power-schedule`` gave 58.98 and 69.73 mW at the macros' schedule, and
``make eco-route-diff`` found the same 779 start nets changed by the
router alone. The sign-off of an OPEN verdict exits without error, so
``make signoff`` took 2 h 58 min and ended on the congestion check alone:

::

    make signoff failed:
      eco-own-checks

Release run
-----------

Run 038 took 36 minutes. A release run takes no open item, so the two
goals that run 036 left open fail it; every other check passed, the record
check included:

::

    PASS  electrical   19 of 19 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 390 s
    PASS  frozen       6 of 6 items passed, 569 s
    PASS  drc          3 of 3 items passed, 1745 s
    PASS  routing      6 of 6 items passed, 2126 s
    FAIL  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.077 (at most 44.43)
        fail placed_cells: 38373 (at most 37751)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 30 passed; failed:
    goals; not applicable: rebuilt, levels, faults
