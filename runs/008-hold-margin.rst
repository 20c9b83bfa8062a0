.. ===========================================================================
.. 008-hold-margin.rst  Derived hold margin and the timed scan enable
.. ===========================================================================

008 Derived hold margin and the timed scan enable
=================================================

Every hold repair of the flow aimed at a flat 0.1 ns margin, which had never
been derived, and the scan enable was held by case analysis in both
sign-off modes. Both were changed and the layout was rebuilt once from the
floorplan, at the frozen outline, from commit 229af2e.

Hold margin
-----------

``make hold-margin`` times every hold endpoint of the run 007 layout as the
flow's repairs see it and joins the list with the sign-off's endpoint list
of the same layout. The repair after detailed routing sees a nominal
extraction at both corners, where sign-off scales the fast corner's
capacitance by 0.88, so it reads hold slack a little high on long paths.
Over the endpoints under 0.2 ns in the flow's view, twice the margin in
use, the worst difference was 0.048 ns, at the SRAM data inputs:

::

    extracted: 23341 endpoints
      class              ends  worst d  near  worst d near  flow min  s/o min
      scan shift         5825    0.052  3942         0.010     0.136    0.142
      SRAM inputs         345    0.087   140         0.048     0.136    0.128
      clk and axi_clk     393    0.019   164         0.008     0.173    0.172
      rest              10917    0.073   384         0.003     0.136    0.138
    worst d near the limit, extracted view: 0.048 ns

The differences over 0.048 ns lie on endpoints with 0.2 ns of slack or
more, which no margin reaches. The margin is now 0.07 ns, 0.048 ns plus a
guard of 0.02 ns for the changes between this layout and the rebuilt one.
The placement estimate, which the repair after the clock tree uses, was up
to 0.40 ns off at single scan paths, so that repair's misses are left to
the later ones. On the rebuilt layout the same comparison gave 0.037 ns,
inside the margin.

Scan enable
-----------

The shift mode now holds ``test_mode`` alone, so the enable is timed from
its south pin to its 5,861 loads (5,817 scan flops and 44 clock gates)
against its 4.9 ns port budget. ``make scan-enable`` reports its latest
arrival and worst setup slack in the shift mode at the slow corner. Hold
from the enable is timed in the same mode and is part of the hold figures
below.

Before and after
----------------

The table compares run 007 with the rebuilt layout. Timing is from the
sign-off's slack check on each layout, power from the sign-off's power
check of run 009 on the same layout.

========================================  ============  ============
Figure                                    Run 007       Run 008
========================================  ============  ============
hold buffers                              1,694         1,056
placed cells                              35,831        35,193
standard-cell area                        664,965 um2   659,661 um2
power on the workload                     50.6 mW       50.5 mW
hold slack, fast corner                   +0.128 ns     +0.108 ns
hold slack, slow corner                   +0.408 ns     +0.267 ns
setup slack, slow corner                  +1.293 ns     +1.295 ns
scan enable, latest arrival (slow)        7.751 ns      7.737 ns
scan enable, worst slack (slow, shift)    not timed     +32.840 ns
========================================  ============  ============

The enable's figures for run 007 come from ``make scan-enable`` on that
layout; sign-off did not time the enable then. Sign-off's timing, electrical
and layout checks passed on the rebuilt layout, DRC and LVS included. Not
run on it in this record: the project's own checks, which run 010 covers.
