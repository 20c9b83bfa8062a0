.. ===========================================================================
.. 033-clean-checkout.rst  make signoff and release run from a clean checkout
.. ===========================================================================

033 make signoff and the release run from a clean checkout
==========================================================

Run 033 is ``make signoff`` in a clean checkout of commit 0fd7c76, with
the lock in place and an empty build folder, and run 034 is ``signoff run
signoff/tallapoosa_sre_eco1.toml --release`` on the ECO level that run 033
had built in the same checkout. Commit 0fd7c76 builds the layout of commit
f7c2e54, which run 032 signed off with ``--record``.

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
of run 032 (sha256 cb086cff684deaf8...). The two GDS files have the same
size and differ in 1,744 bytes, every one of them in the date fields of
the library and structure headers (BGNLIB and BGNSTR records).

Its sign-off gave the verdict of run 032 on the same checks, and one
more failure. The checkout holds the figures of ``runs/signoff.csv`` as
they stood before run 032's record was committed (commit e7d0d1a), so
its record check compared the layout with run 029's figures and failed on
the wire length:

::

    FAIL  electrical   16 of 19 items passed, 141 s
        fail port_buffers: 1 ports meet logic with no buffer or pad
        between: scan_en
    OPEN  clocks       14 of 16 items passed, 256 s
    OPEN  goals        4 of 6 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
        fail wire_length_um: 2.7103e+06, recorded as 2.8141e+06 (within
        5.63e+04)
    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 27 passed; failed:
    electrical, record; open: clocks, goals; not applicable: rebuilt,
    levels, faults

The project's checks on the ECO layout gave the results of runs 031 and
032: ``make eco-own-checks`` failed on the congestion and the clock skew,
and ``make eco-equiv`` passed both proofs (exit 0 after 16 s).
``make eco-test-power`` and ``make eco-power-schedule`` passed with the
figures of run 032 (58.81 mW with the memory test, 58.94 and 69.71 mW at
the macros' schedule), and ``make eco-shift-power`` failed on the decap
rule as before (4.64 nF asked, 4.55 nF placed). ``make signoff`` took 2 h
43 min and ended:

::

    make signoff failed:
      sign-off of tallapoosa_sre_eco1
      eco-own-checks
      eco-shift-power

Release run
-----------

Run 034, ``signoff run signoff/tallapoosa_sre_eco1.toml --release`` in
the same checkout, took 48 minutes. A release run takes no open item, so
the clock slew and the goals fail with the electrical check and the
record:

::

    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 27 passed; failed:
    clocks, electrical, goals, record; not applicable: rebuilt, levels,
    faults

Not run
-------

``make signoff`` and the release run from a clean checkout of the commit
that holds run 032's record, which is the order that the release asks for,
and any run from a clean checkout of the layout of trial T15.
