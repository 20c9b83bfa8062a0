.. ===========================================================================
.. 024-power-recovery.rst  Trial layouts of the power and cell plan
.. ===========================================================================

024 Trial layouts of the power and cell plan
============================================

The fixes of run 023 were judged on trial layouts, each taken to detailed
routing without the metal fill. The sign-off's power check ran on the DEF
of each trial (``signoff run --only power`` with the DEF given by
``-D def=``), on the same workload as run 021 (``+test=workload +seed=1``).
Its extraction does not see the metal fill, so the figure is the one that
the complete sign-off gives for the same rows and wires. The placed cells
are counted without filler, decap and fill.

Trials
------

Each trial kept the changes of the one before it, except where the table
says that a change was taken back. The following table gives the results.

=====  ==========================================================  ======  ======
Trial  Change                                                      Cells   mW
=====  ==========================================================  ======  ======
021    release 1.2, run 021                                        39,078  51.465
T1     shared SRAM tie cells, clock tree leaves sized to their     38,170  49.207
       load, timing-driven placement keeping none of its
       buffers, ``axi_clk`` balanced 0.06 ns late
T2     clock gates inferred by synthesis                           36,382  48.622
T3     synthesis with a price on power in place of T2's            36,533  49.062
       (taken back)
T4     power recovery after the repair at global route, with a     36,216  48.588
       slack floor of 0.5 ns (taken back)
T5     timing-driven placement keeps its buffers again             36,354  48.507
T6     the four RTL changes of release 1.3, tie groups that        36,456  43.993
       leave room for legalizing, decap of 4.7 nF, ``axi_clk``
       balanced as in 1.2
=====  ==========================================================  ======  ======

Clock tree and ties
-------------------

With ``sg13g2_buf_2`` and ``sg13g2_buf_4`` in its list, the tree builder
chose ``sg13g2_buf_2`` for 607 of the 776 leaves. The clock class fell from
6.42 mW to 4.25 mW in T1. The ties fell from 1,082 to 232 in T1 and to 167
in T5. Legalizing then moved shared ties by up to 12 um, so that 20 pins
stood further than 39.4 um from their tie, which the floorplan check
failed. The groups were made narrower by that much, and 262 ties stand in
T6, all within their reach.

Placement buffers
-----------------

The 3,454 ``rebuffer`` cells of run 021 are the timing-driven placement's
slew, capacitance and fanout buffers, not setup repair (run 023). In T1 the
placement kept none of them. The repair stage then found 244 slew, 331
fanout and 19 capacitance violations and inserted 2,877 buffers of its
own, so the layout saved about 100 cells in all. Power and cells were no
better than with the stock placement (T5 against T2), so the placement
keeps its buffers again.

Synthesis
---------

Clock gating in synthesis turned 333 register bits with a load enable into
62 gated groups and dropped their hold multiplexers. The netlist fell from
32,558 to 30,784 cells, and the trial from 49.21 to 48.62 mW. A price on
power (T3) gave fewer gated bits (270) and 0.44 mW more.

Power recovery and the crossing balance
---------------------------------------

``repair_timing -recover_power`` at global route, with 0.5 ns of setup
slack as its floor, resized 1,505 cells and removed 324 buffers, for
0.03 mW. The slack after it was +1.211 ns. It was taken back, because its
saving is within the run-to-run spread and it reopens hold at every
resized input.

Of the 1,095 hold buffers of T1, 363 are on the copies from the shadow
sets (``axi_clk``) into the active sets (``clk``). At the fast corner the
gated copy clock reaches the active sets 0.19 ns after the ``axi_clk``
leaves, and the two clocks carry 0.15 ns of hold uncertainty between them.
Balancing ``axi_clk`` 0.06 ns late at the slow corner, where the chain is
measured, left these 363 buffers as they were, so the balance is that of
release 1.2 again.

RTL changes
-----------

Each RTL change ran the locked bench and the mutant check, with the
default draw and seeds 2 and 3, before it was taken, alone and then all
four together. The following table gives the mutants caught, of 30 over
all modules and of 20 in the control logic (bars 26 and 14).

=================================  ==========  ==========  ==========
RTL                                Default     Seed 2      Seed 3
=================================  ==========  ==========  ==========
release 1.2                        27 / 18     28 / 19     29 / 19
read skips                         27 / 17     28 / 19     29 / 19
macros idle in shift               27 / 18     28 / 19     29 / 19
capture gates                      27 / 18     28 / 19     29 / 19
shadow gate                        27 / 18     28 / 19     29 / 19
all four                           27 / 17     28 / 19     29 / 19
=================================  ==========  ==========  ==========

The read skips add one survivor in the control draw, L2's ``use_a`` stuck
at 1, which only makes a read that no row uses. The bars hold, so the
change was taken, and ``make read-use`` catches the survivor outside the
bench. With every change the bench passed all its runs, ``make
mbist-faults`` passed its 293 runs, once its scan capture case had been
changed for the capture gates, and ``make proof-mutants`` proved its
three mutants, with a pass-through stand-in for the register file's new
clock gate.

The four RTL changes (freeze record, section 1) took 4.5 mW in T6: the
unused L0 reads about 2.2 mW, the capture gates about 0.5 mW and the
shadow gate about 0.8 mW, by run 023's estimates. The SRAMs' idle state in
shift does not show in the workload. T6 routed without a violation, with
setup slack +1.413 ns and hold slack +0.113 ns in the flow's extraction,
and 0.004% of the Metal2 to Metal4 gcells over 90% at global route.

Not run
-------

The trials were not signed off. Their power is the sign-off's, on DEFs
without metal fill. The sign-off's power needs routed wires, so the trials
went on to detailed routing, which this flow reaches in under a minute
from placement. The shift power and the static drop were measured on
the final layout only.
