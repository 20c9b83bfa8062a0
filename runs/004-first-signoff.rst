.. ===========================================================================
.. 004-first-signoff.rst  First full sign-off run
.. ===========================================================================

004 First full sign-off
=======================

The complete sign-off ran on a copy of the routed layout of commit 3029800
with the layout flow's working changes of that time (the same layout as
run 003 but for the last hold repair). It took 31 minutes on 5 cores. Every
check ran. Two failed:

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 29 unread inputs not listed under [[allow]]
          what = "unread_input": pix_lead_gain[0], pix_trail_gain[0],
          s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0] and 24 more
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tallapoosa_sre

The 29 inputs are unused by the specification: bit 0 of each gain code,
which selects nothing with four coefficient sets, address bits [1:0], byte
lanes 2 and 3, and data bits 31 to 11, where no register has a writable
field. They are now listed under ``[[allow]]`` with that reason. The record
check needs a first run with ``--record``.

The following table gives the main figures of the run.

========================  ================
Figure                    Value
========================  ================
setup slack               +1.313 ns (func, slow)
hold slack                +0.124 ns (func, fast)
clock skew                0.117 ns
port skew                 0.062 ns
IR drop                   0.054 %
power                     50.6 mW
placed cells              35,808
DRC, router markers       0, 0
lines, branches           100 %, 99.3 %
mutants                   28 of 30, 18 of 20
========================  ================
