.. ===========================================================================
.. 035-eco-third-round.rst  Third round of ECO layouts of release 1.4
.. ===========================================================================

035 Third round of ECO layouts of release 1.4
=============================================

Run 035 is the third round of trial ECOs on release 1.3's routed
database, T16 to T21, on the items that run 032 left open on trial T13
and that trial T15 (run 031) still showed: the clock slew of seven start
registers, the project's clock skew, the scan shift's decap rule and the
incremental global route's congestion. Each trial but T21 was taken
through the fill, the final stage and the views, and judged by the sign-off's
electrical, clocks, power and slack checks alone (``--only``) and by the
project's clock and congestion checks. T20 is the layout of commit
92808bd, which run 036 signs off. Every trial ran at a pinned thread
count (8 for T16, 6 for T17 and T20, 4 for T18, T19 and T21).

Causes found on T13 and T15
---------------------------

* The refill put ``sg13g2_fill_8`` in 1,248 gaps and ``sg13g2_decap_8``
  in 36 (T13's final DEF). The filler placement fills a gap with the
  widest cells first, and ``sg13g2_fill_8`` is eight sites wide where
  ``sg13g2_decap_8`` is seven, so the decap cells given first lost to it.
  The start's own decap insertion stopped at its 4.70 nF target and left
  2,083 eight-site filler cells.
* The clock copies drive one to four loads with their originals' drive
  strength. Each stage of the memory test's replica (three buffers and a
  clock gate) was 0.04 to 0.10 ns faster than its original at the slow
  corner, and its registers arrived at 1.338 to 1.398 ns against
  1.622 ns for the gate's own (T15).
* The net from ``u_lead2``'s compare gate to its seven registers had
  13.1 fF of wire capacitance in release 1.3 and 18.2 to 19.2 fF on the
  ECO layouts, of which the coupling to other nets went from 4.3 to
  9.1 fF with 95 coupled nets against 78; the net feeding the gate went
  from 67.5 to 87.5 fF, its coupling from 21.7 to 47.0 fF (T16). Neither
  net is one that the ECO routes again: the new wires beside them added
  the coupling.
  The gate's output slew at the slow corner went from 0.234 to 0.268 ns,
  160.6 ps at the typical corner.

Trials
------

The following table gives each trial's change and the figures that were
measured on it. Cells are placed cells without filler, decap, tap or
macros, counted from the final DEF.

=====  ===========================================  ========  =======  =========  ========  ===============  =======
Trial  Change                                       Cells     Power    Clock      Own skew  Crowded gcells,  Decap
                                                                       slew, typ  (slow)    overflow         (nF)
=====  ===========================================  ========  =======  =========  ========  ===============  =======
T15    run 031's last trial, for reference          38,382    45.059   164 ps     0.340 ns  28, 228          4.55
T16    copies sized to their originals' mean        38,335    45.067   161 ps     0.336 ns  28, 243          4.60
       arrival (slews up to 0.18 ns), a sized
       buffer in front of a copy that stays early,
       decap before filler in the refill, row runs
       costed by the decap they lose
T17    T16 with a cost on each new cell's crowding  not       45.094   165 ps     0.322 ns  30, 237          4.60
       in a 20 um grid                              counted
T18    T16 with the start's four- and eight-site    38,335    45.069   161 ps     not run   not run          4.69
       filler opened for decap
T19    T18 with T17's crowding cost                 not       not run  not run    not run   not run          4.69
                                                    judged
T20    T18 with copy slews up to 0.12 ns, and the   38,373    45.077   none over  0.273 ns  30, 246          4.69
       tree's non-default rule on start clock nets                     150 ps
       whose load slew is over 0.20 ns
T21    T20 with each new gate that reads start      not       not run  not run    not run   29, 253          4.69
       registers given a target halfway between     counted
       them and the start cells that it serves
=====  ===========================================  ========  =======  =========  ========  ===============  =======

Power is the sign-off engine's workload figure in mW (goal 44.43 mW).
The clock slew column gives the worst clock pin at the typical corner
(limit 150 ps), the skew column the project's check (limit 0.29 ns), the
next the Metal2 to Metal4 gcells over 90% (limit 14, which is 0.010%) and
the tracks over the adjusted capacity of the incremental global route
(limit 0), and the last the decap cells after the refill, before the
repair on extracted wires takes a few of their sites (T20: 4.689 nF after
the refill, 4.684 nF in the final rows). Setup and hold slack at
the sign-off's slack check were +0.886 and +0.122 ns on T16 and T18,
+0.746 and +0.123 ns on T17, and +0.939 and +0.118 ns on T20 (T15:
+1.231 and +0.115 ns).

The first build of T16 gave the refill's decap cells alone to the filler
placement, which stops on a gap that they cannot close (DPL-0002, a gap
of five sites). The refill now gives the decap cells with the one- and
two-site filler cells only, which close any gap.

T16 sized the copies by the placement's wire estimate, with load slews
up to 0.18 ns at the slow corner. It chose one-fold buffers, one of them
on a 530 um wire, and on the routed wires the memory test's registers
came 0.10 to 0.13 ns later than the estimate (1.720 to 1.742 ns), so the
skew stayed at 0.336 ns from the other side. The rounds of the sizing
also swing, since a copy's size changes the arrivals below the copies
above it. With slews up to 0.12 ns (T20), the estimate held: the memory
test's registers arrive within the tree's spread and the skew is
0.273 ns, from 1.405 ns at ``u_lead0``'s SRAM clock pin to 1.678 ns at a
leaf of ``u_lead2``'s slot gates. T20 added seven delay buffers and sized
the copies from one-fold to sixteen-fold buffers.

The decap rule of the scan shift (``make eco-shift-power`` with the
typical parasitics of the sign-off's extraction) asks 4.65 nF on T18 and
T20 and passes with 4.68 nF placed. The row cost alone (T16) saved
little: the ECO took 5,214 row cells against T13's 5,252, and the gain
came from the refill.

T20 gives the tree's non-default rule, with its wider spacing, to seven
start clock nets, among them the output of ``u_lead2``'s compare gate
and a net of the ``axi_clk`` tree, and the ECO routes them again. No clock pin is then over the limit at the
typical corner.

The crowding cost (T17) left the crowded gcells and the overflow about
where they were (30 gcells and 237 tracks, against T16's 28 and 243), and
cost 0.14 ns of setup and 4 ps of clock slew, so it was dropped. T19 was built with it but not judged.

T21 was built after T20's sign-off, as the third attempt on the
congestion, and judged at the incremental global route only, which is
what the congestion check reads; its build was stopped in the metal fill.
Each compare unit's new gates had their target at the unit's result
registers, in the crowded window, and T21 moved the gates that read the
capture registers halfway towards them, along the strips' capture rows.
The crowded gcells and the overflow stayed in the same window (29 gcells,
253 tracks), which points to the wires into the compare units' start
cells there rather than to the places of the new gates. Its change
to the patch's targets was not kept.

Left open on T20
----------------

* The incremental global route: 246 tracks over the adjusted capacity
  and 30 crowded gcells (limit 14), in the window of the compare units of
  ``u_lead1`` and ``u_lead2``. Detailed routing closes with 0 violations.
  Three attempts (T14, T17, T21) moved the gcells but not below the
  limit.
* The goals on placed cells (38,373 against 37,751) and power (45.077 mW
  against 44.43 mW), each after three attempts (runs 029 and 031).
