.. ===========================================================================
.. 047-eco-commit-path.rst  The commit path mended in the ECO's RTL
.. ===========================================================================

047 The commit path mended in the ECO's RTL
===========================================

Run 047 holds the bench runs that showed two faults of the commit path,
which release 1.3's RTL carries and the ECO's patch had left alone, and
trials T30 to T35, the ECO layouts of the mended RTL. It ran on a new
machine: the build started empty, and the level ``tallapoosa_sre`` was
rebuilt from synthesis (``make`` of the ECO's start, 8 threads), with
``make check-start-digest`` passing on its final DEF. Each trial rebuilt
the ECO's synthesis, patch and layout (``make eco-layout``, 8 threads,
about 4 minutes) and was judged by the sign-off's equivalence on the
filled rows (``signoff run --only equiv`` with a folder of its own, 20 to
55 s). T33, the layout of commit b3a7862, was finished (``make
eco-views``, 8 threads, 18 min) and signed off with ``--record``: the
sign-off's crossing check failed on it (below). T34, the layout of commit
153bb0c, was finished the same way; its sign-off with ``--record`` was
stopped after the clock slew check failed. T35, the layout of commit
d5e3cf9, was finished the same way and signed off in run 048.

Faults
------

* The reload of a core reset was lost when a register reset edge was the
  core's last synchronous reset edge. On that edge the core loaded the
  commit acknowledge with the request toggle (1), and the register file
  loaded the request toggle with the acknowledge and the lagging
  ``core_in_reset`` (0). The toggles then differed, the disabled core
  copied the shadow sets that the register reset had just reset, and that
  copy cleared the reload owed to the first line start. A COMMIT taking
  effect just after a core reset ended the reload the same way.
* A ``sol`` in the fifth cycle of a pair, that of the SKEW check, made an
  opening and so a line start, which copied a pending commit and sampled
  the register file.

Bench
-----

The new cases joined the commit run (``+test=commit +seed=3``), since the
sign-off's design check refused a thirteenth bench run (``bench/runs: 13
runs (at most 12)``). The commit run's watchdog rises from 32,000 to
180,000 cycles; it ends after 162,056.

Each case of the first fault ran alone in a copy of the bench that runs
one case a variant (not committed), in the four-state simulator, on the
ECO's RTL before the mend and after it:

=================================================  ===============  ============
Case                                               Before the mend  After
=================================================  ===============  ============
both resets, no ``axi_clk`` edge at the end of     12 mismatches    pass
the first ``rst_n`` cycle, ``axi_rst_n`` 0 later
same, ``axi_rst_n`` 1 cycle later                  12 mismatches    pass
same, 2 and 3 cycles later                         pass             pass
both resets, an ``axi_clk`` edge at the end of     pass             pass
the first ``rst_n`` cycle, 0 later
same, 1 and 2 cycles later                         12 mismatches    pass
same, 3 cycles later                               pass             pass
COMMIT taking effect 6 cycles after ``rst_n``      12 mismatches    pass
fifth-cycle ``sol``, COMMIT 2 after the line       COMMIT reads 0,  pass
start                                              expected 1
fifth-cycle ``sol``, COMMIT 4 after the line       COMMIT reads 0,  pass
start                                              expected 1
=================================================  ===============  ============

The whole commit run fails before the mend (12 mismatches in the first
case, where it stops) and passes after it, in four states and in the
sign-off's bench.

Trials
------

* The first patch of the mended RTL stopped on its own check:
  ``check: 1 points differ after the patch``, register
  ``u_control.history_count[1]/D``, which differs only at a ``sol`` in the
  fifth cycle of an ignored pair. The history count's cone is now copied
  whole (``ECO_COPY``).
* T30: the sign-off's power check failed, because the workload run on the
  final netlist gave zeros where kernels were due. The equivalence found
  8 registers whose next states differ from the synthesis:
  ``u_coeff_bank.reset_pending``, ``u_control.lead_done``,
  ``u_control.trail_done``, ``u_input.error_detected`` and bits 1 and 2 of
  both arrays' framing errors. Synthesis had clocked ``reset_pending``,
  whose enable had become the line start, from its own gate of the pair
  opening, and the patch keeps the start's clocking of a register. The
  register is now written on the copy enable, which it had before.
* T31: the equivalence found the other 7. Their cones are copied whole.
* T32: the equivalence passed. 37,984 placed cells, workload power
  44.886 mW, setup +1.321 ns and hold +0.119 ns on the filled rows.
* ``make eco-sim`` failed on ``+test=bypass`` in four states: in test
  mode the request and the acknowledge stayed unknown, since the term of
  the core's next cycle was held high there. It now follows the port in
  test mode, as the core's synchronous reset does, and every run passes.
* T33, with that change: the equivalence passed, 3,303 cells added and
  2,224 removed by the patch, 451 by the repairs, 38,103 placed cells.
  Its complete sign-off with ``--record`` (8 cores, 52 min) gave SIGNOFF
  FAIL, 28 passed: the crossing check refused the term of the next cycle,
  ``stage 1 of 2 (u_core_reset.sync_stages[0]) must feed one flip-flop of
  its own clock and nothing else, and feeds u_axi_regs.commit_toggle,
  u_core_reset.sync_stages[1]``. The goals were open at 44.87 mW and
  38,103 cells. The project's checks on it: ``make eco-equiv``'s second
  job, then register by register, ended without a proof, since the
  checker could not pair 20 scan observation registers, and passes with
  the registers free (tools README, section 3.5); ``make eco-shift-power``
  failed its decap rule (4.83 nF asked, 4.69 nF placed).
* T34 (commit 153bb0c): the register reset sets the request to 0 on an
  edge of the core's synchronous reset, taken from the synchronizer's
  second stage, and the core's first edge after its reset loads the
  acknowledge and makes no copy. The equivalence and crossing checks
  passed on the filled rows; 3,347 cells added and 2,215 removed by the
  patch, 522 by the repairs, 38,199 placed cells, 44.939 mW, setup
  +1.215 ns and hold +0.123 ns on the filled rows. Its sign-off with
  ``--record`` failed the clock slew limit: ``165.48 ps (at most 150),
  u_line_store.u_lead0.u_compare.test_value$_DFF_PP0_/CLK; 4 of 6022 pins
  over``, the four registers of the clock gate copy ``eco1_clock_copy_3``,
  an sg13g2_slgcp_1 with 29 fF on its net. The run was stopped there.
* The clock tree's non-default rule on the ECO's clock nets whose load
  slew on the extracted wires was above 0.20 ns at the slow corner, with
  the nets routed again, left the two such nets at 0.261 and 0.256 ns (not
  committed).
* T35 (commit d5e3cf9): such a net, where it has two loads or more, is
  split by an sg13g2_buf_4 at the middle of its loads after the routed
  repair. One net was split; its loads see 0.082 ns and the copy 0.061 ns.
  The sign-off's clocks, slack, electrical, equivalence and crossing
  checks passed on the filled rows; 38,200 placed cells, 44.939 mW.

Synthesis is run flat, so each change of the patched RTL moved cells all
over the patch; from T32 to T34 the placed cells went from 37,984 to
38,103 and 38,199.

Mutants
-------

On the RTL of T34 and T35 (commit 153bb0c; ``signoff run --only mutants
--seed N``, 3 cores):

* seed 2: 28 of 30 and 19 of 20. Survivors ``lead_arrived``, ``pair_open``
  with its bound of age 4 inverted, and ``pair_age``.
* seed 3: 29 of 30 and 19 of 20. Survivors the copy gate's clock and
  ``window_busy``.

Each is a row of the specification's mutant table. On the RTL of T33 the
draws had also left the register reset's zeroing of the request stuck off
(seeds 2 and 3) and the synchronizer's first stage stuck at 0 in the term
of the next cycle (seed 2), both of a term that T34 removed. ``make
eco-sim`` on a copy of T33's RTL with the zeroing stuck off (not
committed) failed in 11 of its 12 runs, with ``bresp X`` from the first
shadow write, and passed ``+test=reset_sweep`` alone, whose start is
random in two states; so the four-state runs are seen to fail on a bad
design. On the RTL before T33, the default draw left ``pair_open`` stuck
at 0. A bench case of an ENABLE write in the join window of an ignored
pair, added for it, starts the mutant's window (seen by a debugging print
in a copy of the mutant, not committed), and the output after the pair is
exact with and without it.
