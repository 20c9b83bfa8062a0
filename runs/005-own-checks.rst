.. ===========================================================================
.. 005-own-checks.rst  The project's own checks on bad inputs
.. ===========================================================================

005 Own checks on bad inputs
============================

Each check that the project writes was run once on a damaged copy of a
good input and seen to fail, as the following table shows. The damaged
copies were made by hand in a scratch folder and are not kept.

======================  ================================================  =============================================
Check                   Damage                                            Result
======================  ================================================  =============================================
``check-floorplan``     L2 turned to R0 and the keep-out's Metal3         ``FAIL macro_placement``,
                        blockage removed in a copy of the placed DEF      ``FAIL keepout_blockages``, make exits 2
``check-congestion``    a copy routed with layer capacity cut by 85%      ``FAIL`` with 103,607 tracks of overflow and
                                                                          3.5% of gcells over 90%
``check-scan``          one scan input tied low                           ``FAIL chain 1 broken after 759 flops``
``check-scan``          one flop's scan enable tied low                   chain 3 reads x from edge 760,
                                                                          ``FAIL scan shift: 128 bits wrong``
``check-reset``         reset pin of the ``s_axi_bvalid`` register tied   ``bvalid x`` in all 64 cycles, register named
                        high
``check-clocks``        a trial tree built without a skew bound           clk skew 0.97 ns, clocks 1.22 ns apart, FAIL
``check-clocks``        the placed database, before any tree              ``FAIL the clock tree is not built``
``equiv``               one flop's D input tied low                       exit 2 (no answer) after 9.5 minutes, counted
                                                                          as a failure
``check-fill``          one Metal1 square deleted from a copy of the      Metal1 differs in 1 shape,
                        fill squares that the database was given          ``check_fill: FAIL, 1 layers differ``
``check-fill-timing``   the slow SPEF with fill scaled to 30 pF a unit    setup -136.547 ns with fill, ``fill_timing:
                                                                          func mode at the slow corner fails with fill``
``check-floorplan``     the frozen cell area set to that of the netlist   ``FAIL utilization``, frozen netlist 0.4696
                        of release 1.2 (540,905 um2)
``check-pins``          one rectangle moved by a grid step, a pin         each fails with the lines that differ; a
                        renamed, a strap end moved, a direction or size   truncated file or an unread statement fails
                        changed, a POLYGON line, a truncated file         with the line it cannot read
``mbist-faults``        the case table expects macro 1 for a fault in     ``FAIL 00001, expected 00010``, make exits 2;
                        macro 0; an RTL copy that reports bit 39 for a    the copy fails five bit runs
                        lowest failing bit of 37
``proof-mutants``       an edit that changes the ports, a copy of the     FAILED, with the step of the counterexample;
                        RTL with a real bug, a time-out of 2 s, a         a time-out or missing tool is UNDECIDED and
                        missing solver                                    fails
``+test=mbist``,        the bench's expected test length, DONE, start     each run fails, from a register read, an
``+test=reset_sweep``   edge or hold damaged; RTL copies without the      output compare, ``irq`` or the length check
                        reset of BUSY and DONE or of the first failure,
                        starting on any MBIST write, without the hold of
                        the pixel path, or with MBIST_FAIL moved
wrapper assertion       an RTL copy in which the test makes its first     ``memory test multiplexer switched next to a
                        access in the cycle after the multiplexer         test access``, ``+test=mbist`` fails
                        switches
``eco-route-diff``      a start DEF that holds one unrouted net and no    ``eco_route_diff: FAIL, no routed net``, exit 1
                        components (run 036)
======================  ================================================  =============================================

Not run: a damaged input for the bench's own scoreboard beyond a stand-in
design with no pixel output, which failed the workload run. The sign-off's
mutant check stands for the rest of the bench.
