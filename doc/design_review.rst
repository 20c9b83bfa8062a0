.. ===========================================================================
.. design_review.rst  Design review findings and their cover
.. ===========================================================================

=============================
Tallapoosa-SRE design review
=============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
round of cases, found by reading the plan and the requirements, was taken
in later. Every finding that held is listed below with its fix in the
Tallapoosa-SRE specification or interface document and the test or run
that covers it. Bench runs are named by their plusargs.

2 Findings
==========

The first table lists the findings of the first round.

=====  ========  ====================================================  ==============================================  ==============================
ID     Severity  Failing case                                          Fix                                             Covered by
=====  ========  ====================================================  ==============================================  ==============================
R1     high      ``axi_rst_n`` asserted just before the ``clk`` edge   Registers read by the other domain take a       ``+test=reset +variant=1``;
                 that samples the configuration lets an asynchronous   synchronous reset of their own domain, so       between ``clk`` and
                 clear reach the core untimed; the mirror case holds   every path between the clocks stays timed       ``axi_clk`` in sign-off
                 for status read on ``axi_clk``                        (interface, section 2)
R2     medium    d = 0 with both shifts at 2 needs a register after    A delay line of 0 to 8 registers on each live   every run prints
                 S0 for both arrays; the first latency rule was        row, with the time base and latency rule of     ``latency_cycles``;
                 wrong in 66 of 450 legal combinations                 the specification, sections 4.1 and 4.2         ``+test=geometry``
R3     medium    a 90-bit coefficient set needs three or more writes,  Shadow sets with a commit at the next line      ``+test=commit``
                 and a line start between them mixes two kernels       start (interface, section 5)
R4     medium    a duplicated sample makes a line long only at its     Pairs after the detection cycle are dropped,    ``+test=framing``, ``+test=golden``
                 2,049th sample, after most of its output has left     earlier pairs stand (specification, 5.2)
R5     medium    a status read is answered from core logic held in     Readies stay low while either domain is in      ``+test=reset``
                 reset                                                 reset (interface, section 2)
R6     medium    a flat field of 8192 with c(0,0) = 192 and            Sums are zero-extended to 17-bit signed         ``+test=fullscale``, ``+test=golden``
                 c(1,1) = 16 overflows a signed 16-bit diagonal sum    operands (specification, section 3)
R7     medium    s = 4 and d = 2 need history columns -1 to 1 one      Words 0 and 1 of both lines of every strip are  ``+test=fullscale``
                 cycle after the first live sample                     read in the gap and held (specification, 7.3)
R8     low       a shift written between the two ``sol`` of a pair     The line store holds unshifted lines and the    ``+test=geometry``, ``+test=commit``
                 registers half a leading line with each value         settings are sampled once when a pair opens
R9     low       ``rst_n`` released in mid-line raised a framing       Checks arm at each array's first ``sol``        ``+test=reset``
                 error after almost every start-up                     (specification, section 5.1)
R10    low       the south gap between L1 and L2 was misstated         Gap is W - 3 x 784.48 um, measured between      floorplan check script
                                                                       macro edges; fallback below 120 um
=====  ========  ====================================================  ==============================================  ==============================

The second table lists the cases of the second round.

=====  ========  ====================================================  ==============================================  ==============================
ID     Severity  Failing case                                          Fix                                             Covered by
=====  ========  ====================================================  ==============================================  ==============================
C1     medium    shadow writes made after a commit and before its      Shadow writes return SLVERR while a COMMIT      ``+test=axi``, ``+test=commit``
                 copy enter the committed kernel, so a line is         write is pending; COMMIT[0] shows the pending
                 filtered by a kernel that nobody committed            state; a commit marked by a core reset does
                                                                       not block writes (interface, section 5)
C2     medium    a registered BREADY or RREADY gives two responses     BREADY and RREADY drive the response            ``+test=axi``
                 to a master that holds ready high, or none to one     registers' next state directly (interface,
                 that lowers it                                        section 3.4)
C3     medium    a synchronous reset driven from an asynchronously     Each domain also has a reset chain of two       sign-off timing of the reset
                 asserted synchronizer output clears some bits of a    flops without clear, for assertion and          chain; ``+test=reset``
                 configuration field on one edge and others on the     release, that drives every register read by
                 next                                                  the other domain
C4     medium    the skew between the two clock ports is in no         The port skew is fixed at 100 ps and added to   sign-off timing with the
                 constraint, so hold between the clocks fails on the   the uncertainty between the clocks in both      constraints of each mode
                 chip                                                  directions (interface, section 2)
=====  ========  ====================================================  ==============================================  ==============================

3 Findings on the first signed-off layout
=========================================

The layout of run 007 and its documents were read again after the first
complete sign-off. The following table lists the findings, with the cases
that the new reset sweep raised against the interface document.

=====  ========  ====================================================  ==============================================  ==============================
ID     Severity  Failing case                                          Fix or reason                                   Covered by
=====  ========  ====================================================  ==============================================  ==============================
F1     medium    a flat hold repair margin of 0.1 ns, never derived,   Margin derived endpoint by endpoint on the      ``make hold-margin``;
                 added 1,694 hold buffers                              run 007 layout: the flow's view after           runs 008 and 011
                                                                       detailed routing read at most 0.048 ns more
                                                                       than sign-off near the limit, so 0.07 ns with
                                                                       a 0.02 ns guard; 1,056 hold buffers
F2     medium    ``scan_en`` was held by case analysis in both modes,  The shift mode holds ``test_mode`` alone, so    sign-off timing of the shift
                 so its tree and its 4.9 ns port budget were never     the enable is timed to its 5,861 loads          mode; ``make scan-enable``
                 timed                                                 (specification, section 11)
F3     low       the README called the commit handshake's unknown      Reason corrected: each reset loads one toggle   ``+test=reset_sweep``
                 state after the two resets a simulation artefact      from the other, so no commit is pending; a
                 because silicon starts known                          run from a random start of every register
                                                                       shows it
F4     low       the specification planned about 32,000 placed cells   Measured size and its origin stated             run 008
                 with no account of the 35,831 placed                  (specification, section 7.4)
F5     low       the landing commit was not signed off in full         A clean checkout of the release commit is       runs 011 and 012
                                                                       signed off by ``make signoff``
F6     medium    a read offered just before ``rst_n`` falls is         The bound of 3 ``clk`` cycles could not hold:   ``+test=reset_sweep``
                 accepted on the 5th ``clk`` edge after it, where      the core reset reaches the bus through its
                 the interface allowed 3                               synchronizer and one register, and a ready
                                                                       raised before that takes its transfer one
                                                                       ``axi_clk`` cycle later. A shorter bound
                                                                       needs an unsynchronized path from ``rst_n``
                                                                       into the handshake, which can lose a transfer
                                                                       that the master has seen. The interface now
                                                                       gives 5 ``clk`` cycles (section 2) and the
                                                                       RTL is unchanged
F7     low       the interface did not say what a core reset does to   Stated in the interface, sections 2 and 5: a    ``+test=reset_sweep``
                 a pending COMMIT request, what reads see in the       pending request joins the core reset's reload,
                 first cycles of a core reset, or which values a       reads within 4 ``clk`` cycles may show the
                 register reset just before a line start leaves        values before it, and a register reset within
                                                                       8 ``clk`` cycles of a line start leaves either
                                                                       the earlier or the reset values
=====  ========  ====================================================  ==============================================  ==============================

4 Findings on the memory test plan
==================================

The plan for the memory test of release 1.2 was reviewed before work
began, with cases at limits, errors, mode changes and budgets. The
following table lists the findings with the test or run that covers each.

=====  ========  ====================================================  ==============================================  ==============================
ID     Severity  Failing case                                          Fix                                             Covered by
=====  ========  ====================================================  ==============================================  ==============================
M1     high      strip T1's address bit 9 stuck at 1 passes a memory   The memory test enters through a multiplexer    ``make mbist-faults``: case
                 test through the BIST port or through a multiplexer   ahead of the functional port, and in test mode  ``strip_address_9`` passes the
                 after the strip's address logic, and scan cannot see  observation registers capture the parities of   memory test, and case
                 it behind the macro; two history rows then share a    the macro inputs while the capture registers    ``scan_capture`` sees it in the
                 half of the macro                                     hold; the pins that neither test reaches are    observation registers; the
                                                                       listed (specification, section 11.3)            pin count in section 11.3
M2     high      a start in mid-line breaks the datasheet's rule of    The BIST port is not used. The test's           ``+test=mbist`` starts the test
                 no access in the cycle before and after               multiplexer switches only next to cycles        in mid-line and checks the
                 ``A_BIST_EN`` changes, and a good macro can fail at   without a test access, which an assertion in    hand-back; the wrapper's
                 address 0; the kit's model does not check it          the wrapper checks (specification, section      assertion runs in every RTL
                                                                       11.3)                                           bench run
M3     medium    status registers with a synchronous reset behind a    Busy, done, the fail flags and the first        ``+test=reset_sweep`` reads
                 closed clock gate stay unknown after power-up, or     failure run on the free ``clk`` with the        MBIST and MBIST_FAIL after each
                 stale after a core reset that follows a failing test  synchronous core reset                          reset, from a random start
M4     medium    the test accesses all five macros in most cycles, so  Power and static drop measured on a bench run   ``make test-power``; run 019
                 power, static drop and the decap rule's charge per    with the test running, and the decap rule
                 cycle all rise                                        re-derived from the larger charge
                                                                       (specification, section 10.1)
M5     low       a start bit in ``s_axi_wdata[31]`` makes an unread    START is bit 0 of byte lane 0; the pins are     ``make check-pins``, seen to
                 input reach a gate, and the new layout changes the    frozen to release 1.1's shapes; antenna         fail once; release notes 1.2
                 antenna figures and clock arrivals                    figures and clock arrivals regenerated and
                                                                       listed
=====  ========  ====================================================  ==============================================  ==============================

5 Findings on the power and area recovery plan
==============================================

The plan for release 1.3, which recovers power and cells at the frozen
outline with the testbench locked, was reviewed before work began, with
cases at limits, mode changes and budgets. The following table lists the
findings with the test or run that covers each.

=====  ========  ====================================================  ==============================================  ==============================
ID     Severity  Failing case                                          Fix                                             Covered by
=====  ========  ====================================================  ==============================================  ==============================
P1     high      ``make signoff`` and ``--release`` on a commit whose  A complete ``--record`` run on the final        Runs 025 to 027, in that order
                 record holds release 1.2's figures fail on            layout first, with its record committed, then
                 ``record``, since power and cells move by more than   ``make signoff`` and ``--release`` from clean
                 its 2%, and the commit released is not the one that   checkouts of that commit
                 passed
P2     high      two survivors from new clock gate or enable logic     The mutant check (default draw, seeds 2 and 3)  Mutant runs of the RTL change
                 take the default draw below its bar of 26, and the    on every RTL change before it lands; a change   (freeze record, section 1) and
                 locked bench cannot take a new test                   that breaks a bar is not taken                  run 025; ``make read-use`` for
                                                                                                                       the one new survivor
P3     medium    widening the scan-enable tree breaks the fanout       Every derived fanout (shared ties, clock        The electrical check of runs
                 limit of 8 that the sign-off holds, clocks included,  clusters) stays at 8 or below; the scan-enable  025 to 027; the floorplan
                 and saves no power, since ``scan_en`` is static       tree is left as it is                           check's ``ties`` item
P4     medium    a hold floor of release 1.2's +0.089 ns cannot be     Hold is met as the specification states it, at  The slack check and fill
                 kept with the 0.07 ns repair margin, and raising the  fast and slow, with and without fill, with run  timing of runs 025 and 026;
                 margin costs over 600 hold buffers                    008's margin; hold slack and hold buffers are   hold buffers in section 7.4
                                                                       reported and counted in the cells
P5     medium    shift at 25 MHz with every gate open and the SRAMs    A project target for the power, charge and      ``make shift-power``, run 025;
                 accessed can draw more charge per cycle than the      drop of the scan shift; its charge enters the   specification, section 10.1
                 memory test, which sized the decap, and no run        decap rule; the macros idle while ``scan_en``
                 measured it                                           is high
=====  ========  ====================================================  ==============================================  ==============================

6 Findings on the ECO of release 1.4
====================================

The following table lists the findings on the ECO that makes the
word-oriented memory test of release 1.4 on release 1.3's layout, with the
check that covers each.

=====  ========  ====================================================  ==============================================  ==============================
ID     Severity  Failing case                                          Fix                                             Covered by
=====  ========  ====================================================  ==============================================  ==============================
E1     high      a patch found at the register inputs alone misses     The patch is found by comparing the new         The sign-off's equivalence and
                 the clock-gate enables, macro input pins and output   synthesis with the layout's netlist at every    RTL checks of the ECO level;
                 ports that equivalence also compares, and a macro     point that equivalence compares, and each       the memory test run of the
                 pin moved to a new net leaves the observation         macro input pin keeps its net, so the           sign-off's gate-level bench on
                 registers on a net that no longer drives the macro    observation registers keep taking the nets at   the ECO layout; the scan shift
                                                                       the macro pins (specification, section 13.2)    check on the ECO netlist
E2     medium    a patch that copies whole cones makes every gate in   Unchanged gates are kept, new gates are         The ECO level's frozen figures
                 them a new instance, about 2,290 re-created cells     inserted only where the logic differs, and      against its goals on placed
                 with as many removed, and moves the pixel path's      only cells left without loads are removed; the  cells and moved cells
                 multiplexers in the wrappers                          goal is on the net cells (specification,
                                                                       sections 11.2.3 and 13.3)
E3     medium    the short scan hops of new registers lose up to       The repair runs again on extracted wires after  The sign-off's hold in both
                 0.1 ns of hold between the global route's estimate    the changed nets are routed, with the 0.07 ns   modes at the fast corner on
                 and their extracted wires, so a repair before         hold margin, then routes what it changes and    the ECO level; the fill timing
                 detailed routing leaves hold violations               checks antennas, and the metal fill comes last  check
E4     low       the start as the router's final database, which the   The frozen start is release 1.3's final DEF,    The sign-off's frozen check of
                 sign-off cannot read, so the frozen check cannot run  checked against its digest and kept read-only   the ECO level
                                                                       where the ECO cannot overwrite it
=====  ========  ====================================================  ==============================================  ==============================
