.. ===========================================================================
.. 025-power-release-layout.rst  Sign-off of the layout of release 1.3
.. ===========================================================================

025 Sign-off of the layout of release 1.3
=========================================

Run 025 is the complete sign-off, with ``--record``, of the layout built
from commit 68b78d9: synthesis with clock gates, the four RTL power
changes, shared tie cells, load-sized clock leaves and 4.7 nF of decap
(runs 023 and 024). The layout was built from synthesis to the hand-off
views in 9 minutes. The power and cell figures moved by far more than the
record check's 2%, so this run wrote the new ``runs/signoff.csv``, and
the release runs of the commit that holds it follow in runs 026 and 027.

Sign-off
--------

The run passed every check in 33 minutes. An excerpt of its report:

::

    PASS  bench        16 of 16 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        42 of 42 items passed, 136 s
    PASS  power        4 of 4 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 364 s
    PASS  ir           2 of 2 items passed, 651 s
    PASS  lvs          10 of 10 items passed, 889 s
    PASS  routing      6 of 6 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tallapoosa_sre: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The goals passed with ``power_mw`` 43.99 (at most 46.3) and
``placed_cells`` 36,451 (at most 37,000). The electrical check's largest
fanout is 8, on a data net. The mutant check's survivors are the five of
release 1.2's default draw and one new one, L2's ``use_a`` stuck at 1,
which ``make read-use`` catches.

Own checks and other targets
----------------------------

The project's own checks passed on the same layout in 5 min 24 s:

::

    check_floorplan: PASS, 14 checks
    PASS ties                     262 tie cells, 231 shared
    PASS scan_chains              8 chains, lengths 497 780 781 780 781 780 781 781,
                                  clocks axi_clk clk, 118 clock gates
    PASS scan shift through 8 chains
    PASS every control output known for 64 cycles after reset
    check_fill: PASS, 0 layers differ
    fill_timing: func  slow setup with fill   1.346 ns, without   1.391 ns
    fill_timing: func  fast hold  with fill   0.111 ns, without   0.104 ns
    fill_timing: shift slow setup with fill  28.411 ns, without  28.593 ns
    fill_timing: func  slow setup test logic, 138 registers, with fill   1.711 ns
    lef_pins: PASS, 199 pins and 264 shapes equal
    own checks: pass

``make test-power`` gave 50.04 mW with the memory test running (the SRAMs
41.31 mW) and a VDD drop of 0.876 mV (0.073%). ``make shift-power`` gave
15.55 mW for the scan shift, 0.518 nC a shift cycle and a VDD drop of
2.020 mV (0.168%) in the router's solver. In the shift 5,961 of the 5,965
registers toggle, all but the four reset synchronizer first stages,
every one of the 118 clock gates passes the clock, and the five SRAMs
take no access. The decap
rule asks 4.32 nF for the shift, and 4.69 nF remain in the final rows.
``make density`` leaves only TopMetal2's minimum density (TM2.c), as in
releases 1.1 and 1.2. ``make read-use``, ``make mbist-faults`` and ``make
proof-mutants`` passed on the same RTL.

Figures against release 1.2
---------------------------

The following table gives the figures of run 025 against those of run 021.
The power by class and by unit is in ``runs/025-power-breakdown.txt``,
made by the same script as run 023's.

===================================  ============  ============
Figure                               Run 021       Run 025
===================================  ============  ============
workload power                       51.47 mW      43.99 mW
of it, clock tree and gates          6.42 mW       3.79 mW
of it, registers                     17.15 mW      14.93 mW
of it, combinational                 5.51 mW       5.23 mW
of it, SRAMs                         22.39 mW      20.04 mW
placed cells                         39,078        36,451
cells after synthesis                32,558        30,585
hold buffers                         1,100         963
setup slack, func, slow              +1.386 ns     +1.422 ns
hold slack, fast                     +0.089 ns     +0.111 ns
clock skew, sign-off                 0.153 ns      0.203 ns
clock latency, slow                  1.313 ns      1.512 ns
static drop, VDD, workload           0.066%        0.074%
decap                                3.99 nF       4.69 nF
Metal2-4 gcells over 90%             0.010%        0.004%
===================================  ============  ============

Not run
-------

The run left out the kit's extra DRC rules, as every sign-off of this
size does, and glitch power. The drop of the scan shift rests on the
router's solver, not on the sign-off's.
