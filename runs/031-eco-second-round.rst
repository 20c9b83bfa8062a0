.. ===========================================================================
.. 031-eco-second-round.rst  Second round of ECO layouts of release 1.4
.. ===========================================================================

031 Second round of ECO layouts of release 1.4
==============================================

Run 031 is the second round of trial ECOs on release 1.3's routed
database, T10 to T14, after the sign-off of run 029 had failed on the new
registers' clock, on the goals on power and placed cells, and on the shift
decap rule. Each trial was taken through the fill, the final stage and the
views, and judged by the project's own checks and by the sign-off's
clocks and power checks alone (``--only``). T13 is the layout of commit
f7c2e54, which run 032 signs off.

Causes found on run 029's layout
--------------------------------

* The patch compared functions with ``scan_en`` and ``test_mode`` held at
  0. The macro enables' scan gating then looked redundant, the patch built
  the enables without it, and the macros ran in 32% of the shift cycles.
* Where a new function reached a macro data pin behind one of release
  1.3's hold delay cells whose input net had other loads, the patch built
  a new net straight to the pin. The delay cell was swept, and the
  repairs put 415 buffers back.
* The new registers hung on new leaf buffers beside their clock gates,
  up to 460 um from the registers, one buffer deeper than the gates' own
  registers (1.451 ns of skew at the slow corner).
* One tie of release 1.3 took 22 loads, since the patch kept using a tie
  net once it had chosen it, and the router leaves a constant's fanout as
  it is. The floorplan check's tie item found it once it could read a
  routed DEF.

Trials
------

The following table gives each trial's change and the figures that were
measured on it. Cells are placed cells without filler, decap, tap or
macros.

=====  ===========================================  ========  =======  =========  ========  ===============
Trial  Change                                       Cells     Power    Clock      Own skew  Crowded gcells,
                                                                       slew, typ  (slow)    overflow
=====  ===========================================  ========  =======  =========  ========  ===============
029    run 029's layout (f2b3c2e)                   39,200    45.133   234 ps     1.451 ns  26, 305
T10    scan enable free in the compare, hold        38,545    44.982   473 ps     0.705 ns  27, 274
       chains kept, copies of the leaf's gate or
       buffer beside it
T11    copies where the registers are, fed from     not       45.050   162 ps     0.358 ns  22, 213
       the nearest leaf; repairs read without the   counted
       changed nets' extraction
T12    ties at eight loads; clusters beside the     not       not run  not run    0.309 ns  26, 227
       driver; feed copies beside their originals   counted
T13    start clock nets take copies only where      38,341    45.041   158 ps     0.336 ns  31, 224
       they feed buffers alone; repairs before
       routing mend hold misses only
T14    T13 with a free site beside each new cell    38,491    45.064   162 ps     0.348 ns  20, 228
T15    T13 with ports taken only where no buffered  38,382    45.059   164 ps     0.340 ns  28, 228
       net carries them, and 20% slew and load
       margins in the design repairs
=====  ===========================================  ========  =======  =========  ========  ===============

Power is the sign-off engine's workload figure in mW (goal 44.43 mW).
The clock slew column gives the worst clock pin at the typical corner
(limit 150 ps), the skew column the project's check (limit 0.29 ns), and
the last column the Metal2 to Metal4 gcells over 90% (limit 14, which is
0.010%) and the tracks over the adjusted capacity of the incremental
global route (limit 0).

T10 moved the registers to copies beside their gates and buffers, but the
free sites lay up to 119 um away, so a compare gate's copy drove eight
registers spread over that distance (473 ps). T11 put the copies where the
registers were. A gate copy there took the nearest leaf, one level deeper
than its gate's own input, and the feed copies hung long stubs on the
tree above. The net that feeds the gates of two compare units took one
more load and its driver's input a 460 um stub, and the gates' own
registers came 0.18 ns later than in release 1.3 (1.752 against
1.576 ns). T12 places each copy and its registers in a cluster beside the
cell that it copies, and each feed copy beside its original, so the tree
above them is a replica of the leaf's own. T13 adds copies only to start
nets that feed buffers alone.

The repairs before routing of T12 found no hold miss and still added 199
hold buffers, since at the flow's 0.07 ns margin the router pads each
endpoint near it. T13's repairs before routing mend misses only; the
repair on extracted wires keeps the 0.07 ns margin. That took T13's
repairs from 573 cells to 376.

T15 answers the two electrical failures that run 032 found on T13: the
``scan_en`` port taken straight into two new gates, and one new net 5%
over its slew limit at the slow corner. On T15 the sign-off's electrical
check passes (19 of 19, ``--only electrical,clocks,power,slack``), with
setup +1.231 ns and hold +0.115 ns; the clock slew of the seven start
registers rose from 158 to 164 ps. T15 is the layout of the commit that
follows the release; its full sign-off was not run.

Left open on T13
----------------

* The clock slew of the seven registers of ``u_lead2``'s compare gate,
  start cells, is 158 ps at the typical corner. At the slow corner the
  gate's input arrives at 1.324 ns with a slew of 0.113 ns, against
  1.251 ns and 0.096 ns in release 1.3, from the copies' load on the tree
  above, and its output's slew rose from 0.234 to 0.268 ns.
* The project's skew check reads 0.336 ns at the slow corner. The
  earliest registers are the memory test's new ones, behind a replica of
  its gate's tree, at 1.365 ns, where the gate's own registers arrive at
  1.622 ns. The latest are ``u_lead2``'s slot registers at 1.700 ns,
  against 1.591 ns in release 1.3. The replica is faster because each of
  its five copies drives one to four loads where its original drives up
  to eight (0.26 ns in all). Copies of smaller drive were not tried.
* Crowded gcells and overflow: the compare units of ``u_lead1`` and
  ``u_lead2`` meet their result registers in one 120 by 130 um window,
  which holds 424 of the ECO's cells and 232 others. The most crowded
  gcells lie there, three tracks over on Metal2 and Metal4. A free site beside each new cell
  (T14) took the crowded gcells from 31 to 20 but cost 150 cells and
  30 pF of decap, so T13 was kept.
* The scan shift's decap rule asks 4.64 nF against 4.55 nF placed
  (``make eco-shift-power``). The macros stay idle while shifting again
  (0.0% of the shift edges), and the rest is the ECO's logic and the
  decap sites that its cells took. Putting new cells into filler before
  decap sites was not tried.
* The goals on placed cells and power. The compare logic that follows the
  capture register in every functional read draws 0.32 mW of the 1.14 mW
  that run 029's layout adds (its power per instance), and isolating it
  would take a gate on each of the 280 capture bits.
