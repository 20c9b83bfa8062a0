.. ===========================================================================
.. 032-eco-record.rst  Sign-off of the ECO layout of commit f7c2e54
.. ===========================================================================

032 Sign-off of the ECO layout of commit f7c2e54
================================================

Run 032 is the complete sign-off, with ``--record``, of the ECO level
``tallapoosa_sre_eco1`` on the layout of commit f7c2e54 (trial T13 of run
031), followed by the project's own checks, the equivalence checker's
proofs and the power runs of that layout. The run took 60 minutes, on a
machine that was also building a clean checkout.

Sign-off
--------

The run passed 27 checks and failed on the electrical check, on the clock
slew of seven registers and on the two goals. An excerpt of its report:

::

    FAIL  electrical   16 of 19 items passed, 286 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer4934/A
        2.629 ns (at most 2.507), eco1_cell_4925/A 2.629 ns (at most 2.507)
        fail port_buffers: 1 ports meet logic with no buffer or pad
        between: scan_en
    PASS  slack        42 of 42 items passed, 290 s
    PASS  frozen       6 of 6 items passed, 352 s
    OPEN  clocks       14 of 16 items passed, 386 s
        fail slew/func/typ_1p20V_25C: 158.42 ps (at most 150),
        u_line_store.u_lead2.u_compare.fail_bit[0]$_DFF_PP0_/CLK; 7 of 6022
        pins over
    PASS  ir           2 of 2 items passed, 1191 s
    PASS  lvs          10 of 10 items passed, 1500 s
    PASS  gatesim      24 of 24 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 2885 s
    PASS  rtl          7 of 7 items passed, 2955 s
    PASS  drc          3 of 3 items passed, 3611 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.041 (at most 44.43)
        fail placed_cells: 38341 (at most 37751)
    SIGNOFF FAIL tallapoosa_sre_eco1 (not signed off): 27 passed;
    failed: electrical; open: clocks, goals

Its figures: setup slack +0.838 ns (func, slow), hold slack +0.120 ns
(fast), shift setup +28.689 ns, power 45.041 mW, 38,341 placed cells
(3,913 added, 2,023 removed, none moved or resized), 8,082 nets routed
again, static drop 0.074% on VDD and 0.050% on VSS, and 0 DRC markers. The
mutant check catches 29 of 30 and 18 of 20; coverage is 100% of lines
and 99.7% of branches.

The two electrical failures are new, since no trial of run 031 ran that
check.

* The patch compares functions with ``scan_en`` free, so the ``scan_en``
  port net carries the scan enable's function, and the patch took it as
  the nearest net of that function for two new gates (``eco1_cell_539``
  and ``eco1_cell_999``), with no buffer between the port and them.
* ``eco1_net_1378``, a new net from an ``o21ai_1`` at (1,242.7, 563.2) to a
  start buffer at (1,741.0, 366.7) and two new inverters, has a slew of
  2.629 ns at the slow corner against 2.507 ns. The flow's repair on the
  extracted wires found no pin over its limits, and the sign-off takes
  1.12 times the extraction rules' capacitance at that corner.

A patch that takes a port only where no buffered net carries its
function, and design repairs with 20% slew and load margins, are the
fixes. Trial T15 of run 031 passed the electrical check with them, and
they are in the ECO flow after the release commit; the layout that this
run judged does not have them.

Project checks
--------------

``make eco-own-checks`` on the same layout (run 031, T13) passed the
floorplan check, the scan shift against the ECO's chain view, the reset
state, the fill, the timing with fill and the pins, and failed the clock
skew and the congestion:

::

    PASS ties                     262 tie cells, 232 shared
    check_floorplan: PASS, 14 checks
    FAIL overflow        224 tracks (limit 0)
    FAIL crowded_gcells  31 of 147710, 0.0210% of Metal2-Metal4 gcells
    over 90% usage (ECO limit 0.010%)
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    FAIL slow: clk skew 0.336 ns over 0.29 ns
    PASS fast
    lef_pins: PASS, 199 pins and 264 shapes equal

``make eco-equiv`` proved the patched RTL equal to the ECO's synthesis and
that synthesis equal to the layout, with copies of clock gates allowed
(exit 0 after 18 s). A copy of the layout with one new gate's function
changed failed (exit 2). ``make eco-test-power`` gave 58.81 mW with the
memory test running and a static drop of 0.074% on VDD. ``make
eco-shift-power`` found the macros idle in every shift cycle and 0.557 nC a
cycle, so the decap rule asks 4.64 nF against 4.55 nF placed, and fails.
``make eco-power-schedule`` gave 58.94 mW on the workload and 69.71 mW with
the memory test, with the macros priced by their schedule.

Not run
-------

The kit's density rules on this layout.
