.. ===========================================================================
.. 028-eco-trials.rst  Trial ECO layouts of release 1.4
.. ===========================================================================

028 Trial ECO layouts of release 1.4
====================================

Run 028 is the series of trial ECOs on release 1.3's routed database that
led to the layout of release 1.4. Each trial took the patch from the new
synthesis, applied it, placed, repaired and routed the new cells, and was
judged at the incremental global route, or after the final stage where
the global route looked closed. The patch's own check (every compared
point equal on new random words) passed in every trial that reached the
layout.

Patch
-----

The first patches of ``scripts/eco_patch.py`` failed their own check, in
three ways that the script now handles.

* A buffer of the new synthesis was copied onto the net that it drove,
  which closed a loop through the copy. Buffers of the new synthesis are
  now passed through.
* Points whose new function differs from the old only in values that random
  words rarely reach (the controller's end of test) compared equal at the
  first seed and differed at the check's. Values are now drawn bus by bus,
  a third of them small counts or their complements, and inside the
  changed units a point or a reused net whose cone holds a rare value must
  also have the same structure.
* Synthesis names a register by its kind (``$_DFFE_PP0P_`` against
  ``$_DFF_PP0_``), which changed with the controller's next-state form.
  Registers are now matched by name without that suffix.

Layouts
-------

The following table gives each trial's slack at the slow corner.

=====  =================================================  ==========  ===========
Trial  Change                                             Stage       Setup (ns)
=====  =================================================  ==========  ===========
T1     patch of the first ECO RTL, cells at the mean of   global      -4.638
       their neighbours                                   route
T2     cells at the median of the start cells that they   global      -8.783
       serve                                              route
T3     each strip registers the broadcast values          global      -3.904
                                                          route
T4     lowest failing bit by a tree of pairs              global      -2.756
                                                          route
T5     targets anchor the cells, nets pull them; a        final       -0.179 with
       second repair after the first repair's cells                   fill, +0.016
       moved into the rows; 0.4 ns setup margin                       without
T6     setup margin 0.8 ns, and 1.2 ns on extracted       final       +0.496 with
       wires                                                          fill
T7     start cells held during the repair on extracted    final       +0.314 with
       wires; new names stored as the database keeps                  fill
       them (T8); nets of moved cells routed again
T8     sign-off of T7, with ``--record``                  sign-off    see below
T9     six compare units' and two read data registers'    final       see run 029
       new cones copied whole; leaf buffers beside a
       weak gate
=====  =================================================  ==========  ===========

T1 and T2 failed on the compare units, whose paths ran from the
controller's expected-value registers across the die. Flat synthesis had
built one 56-bit expected word and one 56-bit test word for all five
strips, since the logic was equal in each, and routed them across the
channel, which the plan rules out. The RTL now sends the values to each
strip's compare unit, which registers its own copies (the write values
one cycle ahead, from the controller's next state), so each strip forms
its own patterns.

T3 failed on the compare unit's lowest failing bit, a priority chain of 28
gates after the expected word:

::

    u_line_store.u_lead1.u_compare.expected_background[0]$_DFF_PP0_/CLK  1.932
    eco1_cell_3443/Y (sg13g2_xnor2_1)                                    4.810
    eco1_cell_3823/Y (sg13g2_nor2_2)                                    13.217
    u_line_store.u_lead1.u_compare.fail_bit[0]$_DFF_PP0_/D             13.221
    slack (VIOLATED)                                                    -2.560

The RTL now finds the lowest failing bit by a tree of pairs.

T4 and T5 show that the placement decides the new paths. With every cell
at the median of the start cells that it serves, the cells of one unit
landed on one point and spread by up to 100 um when they were put into the
rows. Each cell is now drawn by its nets, anchored by its target, and the
repair runs a second time on the places that its buffers took.

T5 met setup on the router's extracted wires by 0.79 ns, but the metal
fill took up to 1.0 ns from the long wires of a test data leg:

::

    u_line_store.u_lead0.u_compare.test_background[2]$_DFF_PP0_/CLK      2.206
    eco1_cell_197/Y (sg13g2_nor2_1)                                      5.273
    hold9687/X (sg13g2_dlygate4sd3_1)                                   11.767
    u_line_store.u_lead0.u_sram.u_macro/A_DIN[9]                        11.767
    slack (VIOLATED), with the fill                                     -0.179

The ECO's repairs now keep 0.8 ns of setup in hand before routing and
1.2 ns on the extracted wires, which the fill cannot see.

T6 moved one start cell by two sites (``_48681_``), which the sign-off's
frozen check showed on a trial run. The repair on extracted wires legalizes
its buffers and shifted the cell. The ECO now locks every start cell and
holds it from sizing during that repair, and routes again every net of a
cell that the repair added, resized or moved, since the legalizer also
shifts the ECO's own cells after their wires were drawn.

The sign-off of the next layout (T8) failed. Its report:

::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 193 of 39140 loaded nets have no or partial
        parasitics (unrouted or open?): _24938_, eco1_clock_leaf_1_net, ...
    FAIL  gatesim      23 of 24 items passed
        fail final/test=axi,seed=7: ... read of 10c gave 00000001,
        expected 00000000
    ERROR power        0 of 1 items passed
        error run: the parasitics do not fit the layout (net
        u_mbist.first_background\[2\]$_DFFE_PP_ not found)

The ECO had created its cells and nets with plain brackets in their names,
while the database keeps the brackets of a name that is not a bus bit
escaped, so the DEF and the parasitics named the new registers apart. The
ECO now stores names as the database does. On the layout built with that
fix (T7 in the table), the sign-off found real differences that the random
compare had missed:

::

    FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 420.18 ps (at most 150),
        u_line_store.u_lead2.u_compare.fail_bit[0]$_DFF_PP0_/CLK
    FAIL  gatesim      23 of 24 items passed
        fail final/test=axi,seed=7: ... read of 10c gave 00000001,
        expected 00000000
    FAIL  equiv        5 of 6 items passed
        fail registers: 6 of 6022 registers' next states differ from the
        synthesised netlist: u_axi_regs.s_axi_rdata[0],
        u_axi_regs.s_axi_rdata[1], u_line_store.u_lead0.u_compare.fail_bit[0],
        u_line_store.u_lead0.u_compare.fail_bit[3], ... and 1 more

The read data bits 0 and 1 of the coefficient words and four bits of two
compare units' lowest failing bit differed from the new synthesis in
values that 4,096 random words did not reach, so the patch had reused
nets of the start that only look equal. The input cones of those registers,
and of the same registers of the other compare units, are now copied from
the new synthesis whole, down to nets of equal structure (``ECO_COPY`` in
``eco/eco.mk``). The clock slew came from the compare units' weak clock
gates, which now drive their new leaf buffer from beside the gate. The
run was stopped after its DRC had started, since the next layout replaced
it.
