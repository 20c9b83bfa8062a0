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
======================  ================================================  =============================================

Not run: a damaged input for the bench's own scoreboard beyond a stand-in
design with no pixel output, which failed the workload run. The sign-off's
mutant check stands for the rest of the bench.
