.. ===========================================================================
.. 013-decap-fill.rst  Decap in the rows and metal fill in the database
.. ===========================================================================

013 Decap in the rows and metal fill in the database
====================================================

The rows held plain filler beside the cells, and the metal fill was added
to a copy of the GDS after the last layout stage, so the database, the
sign-off's parasitics and the timing views had none of it. Activ was at
30.51% over the die against the kit's 35% (run 010). The layout was rebuilt
from the floorplan at the frozen outline with two new stages, from commit
288d819. Up to global routing the rebuilt layout holds the same cells as
run 008.

Decap
-----

A stage after global routing places the kit's decap cells in the free row
space, guided by the static drop map of VDD at the slow corner, and then
lays plain filler in the rest. The target capacitance is derived in the
specification, section 10.1. The first build placed decap alone. The
repair after detailed routing takes the row's spacer cells out for its
hold buffers and lays them again, and with decap cells alone it could not
fill a gap of one site, so its round was undone:

::

    [ERROR DPL-0002] Could not fill gap of 1 sites (0.48x3.78 um) at (1596.96, 30.24) um
    [WARNING RCX-0913] Round 1 failed: DPL-0002
    [INFO RCX-0970] The rounds end short of the target (hold), since round 1 was undone.

With plain filler laid in the decap stage the round was kept, at +0.107 ns
of hold in the repair's view. The first target, 3.7 nF, gave 34.90% of
Activ over the die, so it was raised to 4.0 nF, which gave 35.26%.

Metal fill
----------

The fill script now lays its squares on the GDS of the routed and filled
rows and writes them out, and a stage places them as fill shapes of the
database. The final DEF and the GDS carry them, and ``make check-fill``
found the GDS's fill equal to the database's on every layer. The flow's
extraction takes the fill as floating metal. ``make fill-probe`` ran the
sign-off's extraction on the final DEF and on the same DEF without its
FILLS section:

::

    fill probe: fast_1p32V_m40C.spef is the same with and without fill
    fill probe: slow_1p08V_125C.spef is the same with and without fill
    fill probe: typ_1p20V_25C.spef is the same with and without fill

The sign-off's extraction leaves the fill out, so ``make check-fill-timing``
stands in for it with the flow's extraction, with and without the fill, in
both modes at both corners.

Timing with the fill
--------------------

The worst slack of each mode and corner, from ``make check-fill-timing``,
is given in the following table.

=====  ======  =====  ==========  =============
Mode   Corner  Check  With fill   Without fill
=====  ======  =====  ==========  =============
func   slow    setup  +1.232 ns   +1.273 ns
func   slow    hold   +0.270 ns   +0.261 ns
func   fast    setup  +3.753 ns   +3.799 ns
func   fast    hold   +0.102 ns   +0.099 ns
shift  slow    setup  +26.976 ns  +27.149 ns
shift  slow    hold   +0.270 ns   +0.260 ns
shift  fast    setup  +29.592 ns  +29.609 ns
shift  fast    hold   +0.102 ns   +0.099 ns
=====  ======  =====  ==========  =============

The worst setup paths at the slow corner moved from the SRAM read capture
(``u_lead1.capture[18]``, +1.273 ns) to a lane multiplier's product
register (``u_lane1.product_s3[2][26]``, +1.275 ns without fill and
+1.232 ns with it). The largest change at any endpoint was -0.300 ns of
setup slack, at an SRAM address pin with over 3 ns of slack. Hold rose by
up to 0.009 ns at the worst endpoints, the SRAM data inputs, because the
fill slows the data more than the clock. No margin was lost, so no repair
on the filled database was needed.

Before and after
----------------

=======================================  ============  ============
Figure                                   Run 008       Run 013
=======================================  ============  ============
decap cells                              0             115,535
decap capacitance                        0             3.99 nF
hold buffers                             1,056         1,050
placed cells (no filler, decap or fill)  35,193        35,187
Activ over the die                       30.51%        35.26%
Activ, lowest 800 um window              22.0%         27.25%
Metal1 after fill                        41.81%        40.29%
fill squares                             1,374,110     1,237,071
setup, slow, flow's final stage          +1.273 ns     +1.232 ns
hold, fast, flow's final stage           +0.098 ns     +0.102 ns
=======================================  ============  ============

Metal1 has fewer squares because the decap cells leave less row space
free between the rails. Metal2 to TopMetal1 hold the same fill as before
within a few squares.

Sign-off
--------

Run 014 is the complete sign-off of this layout, from a clone of commit
288d819 with the database copied in, on 8 cores in 48 minutes. It passed,
with the same worst slack as run 011, since its extraction sees no fill,
and 0 DRC markers with the decap cells in the rows (kit rule M1.b among
them):

::

    PASS  slack        42 of 42 items passed, 235 s
    PASS  ir           2 of 2 items passed, 817 s
    PASS  lvs          10 of 10 items passed, 1109 s
    PASS  routing      6 of 6 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 1887 s
    PASS  drc          3 of 3 items passed, 2902 s
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tallapoosa_sre: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

The workload power rose from 50.52 to 50.61 mW, of which the decap's
leakage is 0.089 mW. The worst static drop on VDD rose from 0.063% to
0.104%. The fill lengthens the run. The routing check, which traces the
fill shapes, ended 31 minutes into the run against 8 in run 011, and the
DRC of the filled GDS at 48 minutes against 32.

Run 015 is the kit's DRC with its density rules on the same GDS
(``make density``, here on 6 cores in 40 minutes). Activ, GatPoly and
Metal1 to TopMetal1 pass, and the one marker is TopMetal2, which belongs
to the chip:

::

    FAIL  drc          3 of 4 items passed, 2365 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
            density [%]: 25.00.' at (1269.84, 797.58) in tallapoosa_sre
