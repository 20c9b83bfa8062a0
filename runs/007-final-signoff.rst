.. ===========================================================================
.. 007-final-signoff.rst  Sign-off of the landing build
.. ===========================================================================

007 Sign-off of the landing build
=================================

A fresh checkout of commit c6ac85a, placed beside the tree that holds the
locked limits and with an empty build folder, was built and signed off by
``make signoff`` in 40 minutes. The sign-off compared the locked limits
and the figures of ``runs/signoff.csv`` from run 006, and every figure
came out the same.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 111 s
    PASS  lvs          10 of 10 items passed, 605 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults
    own checks: pass

Not run in this build: a typical-corner Liberty view, a metal density
check, and an IR drop analysis with the chip's grid, as the README lists.
