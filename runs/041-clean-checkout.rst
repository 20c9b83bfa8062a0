.. ===========================================================================
.. 041-clean-checkout.rst  make signoff and release run from a clean checkout
.. ===========================================================================

041 make signoff and the release run from a clean checkout of 57da247
=====================================================================

Run 041 is ``make signoff`` in a clean checkout of commit 57da247, which
holds run 039's record, with the lock in place and an empty build folder,
at 8 threads. Run 042 is ``signoff run signoff/tallapoosa_sre_eco1.toml
--release``, with a folder of its own, on the ECO level that run 041 had
built in the same checkout, started once run 041's ECO stage had ended and
run beside run 041's sign-off of the ECO level. Commit 57da247 builds the
layout of commit 085ee71 (trial T22), which run 039 signed off with
``--record``. Continuous integration ran at low priority beside the first
part of run 041 (``.ci/run`` with an empty HOME on commit 57da247: passed,
11 min 45 s).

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
of run 039 (sha256 7ac9b8b0a7ccb664...) and the same 1,173,905 fill
squares. The two GDS files have the same 12,209,486 records and differ in
216 of them, the library's and the structures' headers (one BGNLIB and 215
BGNSTR records), which hold the dates of writing.

Its sign-off gave the verdict of run 039, with the record check passing
against run 039's figures:

::

    PASS  electrical   19 of 19 items passed, 135 s
    PASS  slack        42 of 42 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 247 s
    PASS  frozen       6 of 6 items passed, 384 s
    PASS  drc          3 of 3 items passed, 2859 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.077 (at most 44.43)
        fail placed_cells: 38373 (at most 37751)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 30 passed; open:
    goals; not applicable: rebuilt, levels, faults

The project's checks on the ECO layout gave the results of run 039:
``make eco-own-checks`` failed on the congestion alone (246 tracks, 30
crowded gcells) and passed the floorplan, scan shift, reset state, clock
skew, fill, timing with fill and pins; ``make eco-equiv`` passed both
proofs (exit 0 after 18 s); ``make eco-test-power`` passed its power and
drop checks (58.831 mW with the memory test, 0.074% on VDD); ``make
eco-shift-power`` passed with 16.74 mW, 0.558 nC a cycle, the decap rule
met (4.65 nF asked, 4.68 nF placed) and 0.175% of drop on VDD; ``make
eco-power-schedule`` gave 58.980 and 69.727 mW at the macros' schedule
(engine: 45.077 and 58.831 mW); and ``make eco-route-diff`` found the same
779 start nets changed by the router alone. The sign-off of an OPEN
verdict exits without error, so ``make signoff`` took 2 h 48 min and
ended on the congestion check alone:

::

    make signoff failed:
      eco-own-checks

``make eco-power-diff`` on the checkout's two sign-off outputs split the
ECO's +1.084 mW of workload power into -0.377 mW of removed cells, +1.111
mW of added cells and +0.349 mW on kept ones. The added XOR and XNOR
gates draw 0.364 mW (780 XNOR gates 0.294 mW), the added buffers and
inverters 0.229 mW, the clock copies and delay buffers 0.149 mW and the
other added logic 0.329 mW; on kept cells, buffers and inverters draw
0.171 mW more, registers 0.095 mW and the clock tree's buffers 0.075 mW.

Release run
-----------

Run 042 took 31 min 53 s and failed on the two goals alone, since a
release run takes no open item:

::

    PASS  electrical   19 of 19 items passed, 166 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 295 s
    PASS  frozen       6 of 6 items passed, 484 s
    PASS  drc          3 of 3 items passed, 1554 s
    FAIL  goals        4 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 30 passed; failed:
    goals; not applicable: rebuilt, levels, faults
