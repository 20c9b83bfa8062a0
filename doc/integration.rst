.. ===========================================================================
.. integration.rst  Integration notes for the chip
.. ===========================================================================

=================================
Tallapoosa-SRE integration notes
=================================

Tallapoosa-SRE is a flat IHP SG13G2 hard macro of 2,539.68 x 1,595.16 um
with five 1024x64 SRAMs, clocked at 103 MHz (``clk``) and 51.5 MHz
(``axi_clk``). These notes give what the chip needs to place, connect,
time and fill it. Figures name the run that measured them, from the runs
table. Release 1.4 is the current layout. It is the layout of release 1.3
(run 025) with the ECO of the word-oriented memory test (specification,
section 13), built as the level ``tallapoosa_sre_eco1`` and run through the
sign-off in run 048, which left it open on its goals on power and placed
cells (``signoff/pending``). The layout of run 048 is trial T35 of run 047,
whose memory test forms its words from shared terms and whose commit path
is mended (interface document, section 5). The ECO keeps the pins, the outline, the power grid and
every placed cell of release 1.3 other than those it removes, and it adds
its cells in former decap and filler sites. Figures that no later run has
measured again are from the earlier layouts, whose pins, grid and antenna
rules the ECO keeps.

1 Hand-off views
================

The block is handed to chip integration as the views in the following
table. Each is rebuilt from the repository by the make target named, into
``build/views/`` or ``build/gds/``. None is committed.

================================  ==================  =========================================
View                              Target              Content
================================  ==================  =========================================
``tallapoosa_sre.gds``            ``make gds``        layout with the kit's cells and SRAMs and
                                                      the metal fill of the database on Metal1
                                                      to TopMetal1; the view for the chip's
                                                      GDS, which sign-off's DRC and LVS read
``tallapoosa_sre.lef``            ``make views``      abstract: outline, pins with antenna
                                                      data, obstructions; the keep-out is free
``tallapoosa_sre.v``              ``make views``      final netlist with scan, without filler
                                                      cells
``tallapoosa_sre_func.sdc``       ``make views``      functional mode, port budgets resolved
``tallapoosa_sre_shift.sdc``      ``make views``      scan shift mode, port budgets resolved
``tallapoosa_sre.sdc``            ``make views``      the functional mode again, under the
                                                      name of earlier hand-offs
``tallapoosa_sre_slow.lib``       ``make views``      timing view, slow corner
``tallapoosa_sre_fast.lib``       ``make views``      timing view, fast corner
``tallapoosa_sre_typ.lib``        ``make views``      timing view, typical corner, not signed
                                                      off
``tallapoosa_sre_slow.spef``,     ``make views``      parasitics of each corner of the Liberty
``tallapoosa_sre_fast.spef``,                         views
``tallapoosa_sre_typ.spef``
``tallapoosa_sre_scan.txt``       ``make views``      the eight scan chains for pattern
                                                      generation (section 5.2)
================================  ==================  =========================================

The views of release 1.4 are built under the same names by ``make
eco-views``, into ``build/eco1/views/`` and ``build/eco1/gds/``. The runs
table, the run records and the design review are in ``runs/`` and
``doc/``. ``make density`` runs the kit's DRC with its density rules on the
GDS, and ``make eco-density`` on the ECO's GDS (section 7).

1.1 Corners and models
----------------------

The views rest on the kit's models in the following table. Parasitics come
from the flow's nominal extraction rules for IHP SG13G2, with the
capacitance scaled by the spread that sign-off applies. The extraction
takes the metal fill as floating metal beside the wires. Sign-off's own
extraction leaves the fill out, as a probe of it shows, so the block's
timing with the fill rests on the flow's extraction (specification,
section 10.2). Sign-off checks
the slow and fast corners only. The typical view is written for power and
performance estimates, says so in its header, and must not be used to
close timing.

==========  ==============  ====================================  ==================  ==========
Corner      Supply, cells   Liberty of the cells and the SRAM     Parasitics          Signed off
==========  ==============  ====================================  ==================  ==========
slow        1.08 V, 125 C   ``sg13g2_stdcell_slow_1p08V_125C``,   nominal rules,      yes
                            SRAM ``slow_1p08V_125C``              capacitance x 1.12
fast        1.32 V, -40 C   ``sg13g2_stdcell_fast_1p32V_m40C``,   nominal rules,      yes
                            SRAM ``fast_1p32V_m55C`` (-55 C)      capacitance x 0.88
typ         1.20 V, 25 C    ``sg13g2_stdcell_typ_1p20V_25C``,     nominal rules,      no
                            SRAM ``typ_1p20V_25C``                unscaled
==========  ==============  ====================================  ==================  ==========

The SRAM Liberty files are those of ``RM_IHPSG13_1P_1024x64_c2_bm_bist``.
The GDS is merged with the kit's cell and SRAM layouts through the kit's
layer map, and the LEF abstract is written on the kit's technology LEF.

Each Liberty view is written in a router session of its own with only its
corner loaded, from the functional constraints without the port driving
cells, so that the fast view carries fast clock-to-output delays. The
typical parasitics are extracted in the session of the typical view.

2 Outline, keep-out and pins
============================

The block is a 2,539.68 x 1,595.16 um rectangle less a square of
398.79 um at its north-east corner. That square is a keep-out for the
chip's process and temperature monitor. It holds nothing of the block on
any layer, fill included, and the LEF has no shape in it. The chip may
place its monitor there and route or fill any layer over it. Block fill
stays 3 um inside the outline, the keep-out edges included.

The signal pins are 0.2 x 0.72 um shapes on the die edge, grouped by
interface as the following table gives (run 007, unchanged in run 008).
The LEF holds the position of each pin.

=====================================  =====  ============  ===========================  ====
Group                                  Side   Layer         Span along the edge (um)     Pins
=====================================  =====  ============  ===========================  ====
``pix_trail_*``, ``pix_lead_*``        west   Metal3        y = 358.26 to 1,236.06       38
``out_valid``, ``out_sol``,            east   Metal3        y = 678.30 to 959.70         30
``out_data``
``clk``                                south  Metal2        x = 1,589.28                 1
``axi_clk``                            south  Metal4        x = 1,629.60                 1
``rst_n``, ``axi_rst_n``               south  Metal2        x = 1,596.96 and 1,598.88    2
``s_axi_*``, ``irq``                   south  Metal2, 4     x = 1,590.24 to 1,736.16     107
``scan_*``, ``test_mode``              south  Metal2, 4     x = 1,589.28 to 1,740.00     18
=====================================  =====  ============  ===========================  ====

3 Clocks
========

``axi_clk`` must be ``clk`` divided by two, with every rising edge of
``axi_clk`` on a rising edge of ``clk``. The skew between the two clock
ports must not exceed 100 ps in either direction, because the block's
constraints allow exactly that between the two clocks. In scan shift both
clocks run at 25 MHz with aligned rising edges.

The port budgets of both modes count from the mean clock arrival at the
block's registers, as sign-off counts them. In the hand-off SDC each input
and output delay names a reference register (``-reference_pin``) whose
clock pin is the one nearest that mean at both corners, so a timer that
propagates the block's clocks counts each budget from it. The chip's own
clock tree to the ports must be balanced against the mean arrivals in the
following table, which the final stage records.

=========  ==========  ===========  ===========
Clock      Run         Slow corner  Fast corner
=========  ==========  ===========  ===========
clk        008         1.276 ns     0.533 ns
axi_clk    008         1.271 ns     0.528 ns
clk        013         1.306 ns     0.544 ns
axi_clk    013         1.302 ns     0.538 ns
clk        019         1.274 ns     0.555 ns
axi_clk    019         1.309 ns     0.540 ns
clk        025         1.475 ns     0.631 ns
axi_clk    025         1.535 ns     0.619 ns
clk        036         1.501 ns     0.642 ns
axi_clk    036         1.549 ns     0.623 ns
clk        039         1.501 ns     0.642 ns
axi_clk    039         1.550 ns     0.623 ns
clk        044         1.493 ns     0.638 ns
axi_clk    044         1.549 ns     0.623 ns
clk        048         1.493 ns     0.638 ns
axi_clk    048         1.551 ns     0.623 ns
=========  ==========  ===========  ===========

The arrivals of run 013 are later than those of run 008 because the metal
fill beside the clock wires adds to their capacitance. Run 019 is the
layout of release 1.2. Run 025, that of release 1.3, builds its leaves of
``sg13g2_buf_2`` where the load allows, which saves power and adds about
0.2 ns at the slow corner. The ECO of release 1.4 keeps that tree and
clocks the new registers from copies of their leaves' gates and buffers
beside the originals, each copy sized, and where needed given a buffer in
front, so that its registers arrive with its original's (run 035, layout
T20). The skew of ``clk`` over all its sinks is 0.263 ns at the slow
corner (0.106 ns fast) on the layout of release 1.4 (run 048), against
0.257 ns in release 1.3 and the project's 0.29 ns. Earlier versions of these notes gave rows for runs 029 and 031,
ECO layouts that no release carries, with the mean over all clock sinks
from the project's clock check rather than the final stage's figure;
they are left out. Run 039 is run 036's layout with the denser Metal2
fill, which the flow's extraction counts: ``axi_clk`` arrives 1 ps later
at the slow corner. Run 048 is the layout of release 1.4; one clock net of
the ECO is split by a buffer there (specification, section 13.3).
The chip must balance its own tree to the figures of release 1.4, the last
rows of the table. The budgets
themselves are given in the interface document, section 2, and in the
constraints. Read in plain OpenSTA with the netlist and the slow SPEF,
which holds the fill, the hand-off SDC of run 019 gives a worst setup slack
of +1.360 ns in the functional mode and +28.221 ns in the shift mode.

4 Power
=======

VDD and VSS are block pins on TopMetal1 straps 4 um wide every 75.6 um,
VDD from x = 64.78 um and VSS 37.8 um east of each VDD strap, running from
y = 11.12 um to 1,584.04 um and ending at 1,193.09 um below the keep-out.
The chip connects to them from TopMetal2, which the block leaves free, with
TopVia2 onto every strap. The chip's TopMetal2 straps must keep 5 um
between lines wider than 5 um that run side by side for over 50 um.

The static IR drop limit is 3% of 1.2 V on each rail. The block's share is
0.2%, and the chip's grid must hold its own drop to the block's TopMetal1
pins within the remaining 2.8%. The drop that sign-off measured with every
TopMetal1 pin fed is given in the following table.

=====  ==========  ==========  ============  ==============
Rail   Run         Power       Worst drop    Share of 1.2 V
=====  ==========  ==========  ============  ==============
VDD    009         50.5 mW     0.758 mV      0.063%
VSS    009         50.5 mW     0.462 mV      0.039%
VDD    014         50.6 mW     1.248 mV      0.104%
VSS    014         50.6 mW     0.495 mV      0.041%
VDD    019         51.5 mW     0.789 mV      0.066%
VSS    019         51.5 mW     0.594 mV      0.050%
VDD    025         44.0 mW     0.883 mV      0.074%
VSS    025         44.0 mW     0.557 mV      0.046%
VDD    029         45.1 mW     0.857 mV      0.071%
VSS    029         45.1 mW     0.559 mV      0.047%
VDD    032         45.0 mW     0.886 mV      0.074%
VSS    032         45.0 mW     0.596 mV      0.050%
VDD    044         44.8 mW     0.863 mV      0.072%
VSS    044         44.8 mW     0.572 mV      0.048%
VDD    048         44.9 mW     0.856 mV      0.071%
VSS    048         44.9 mW     0.570 mV      0.048%
=====  ==========  ==========  ============  ==============

In run 014 the worst VDD drop lies at the west edge near the pixel input
buffers, where run 009 had it at the south pins. Run 019 found the cause
in the solver's model, not in the current or the metal: where a decap cell
overlaps a rail, the solver takes the current through the cell's own
Metal1 pin shapes, so 71,489 um of the VDD rail is no longer modelled as
rail. With the decap cells removed and nothing else changed, it gives the
figure of run 009 again (run record 019). In run 025, the layout of
release 1.3, the worst VDD node is a port buffer at the south pins, next
to the clock roots, as in run 019. The drop with the memory test running
and in the scan shift is given in section 5.1.

4.1 Power budget
----------------

The block's power is given in the following table in two ways. The
sign-off's power engine takes an SRAM's enables as independent, so it
prices the macros below the line store's schedule, which makes one access
a cycle. ``make power-schedule`` prices the macros again from the same
activity at one access a cycle. The sign-off judged the power goal of each
release on the engine's figure. The chip should budget the larger figure,
which is the one priced at the schedule.

==================  =======  ================  ========================
Case                Release  Sign-off engine   SRAMs at their schedule
==================  =======  ================  ========================
pixel workload      1.3      43.99 mW          57.90 mW
memory test         1.3      50.04 mW          60.93 mW
pixel workload      1.4      44.94 mW          58.84 mW
memory test         1.4      58.08 mW          68.98 mW
==================  =======  ================  ========================

The figures of release 1.3 are from the layout of run 025, those of
release 1.4 from the layout of run 048, measured on it. The scan
shift's figure (section 5.1) stands either way, because the macros take no
access while ``scan_en`` is high.

5 Resets and test
=================

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``axi_rst_n``
for at least 4 ``axi_clk`` cycles, with both clocks running, because each
reset is released through a synchronizer on its own clock. At power-up
both are asserted together, as the block's reset-state check applies them.
After that either may be asserted alone, with the effects that the
interface document, section 2, gives. The first AXI4-Lite access is
accepted no later than 4 ``axi_clk`` cycles after the later release.

In scan shift ``scan_en`` and ``test_mode`` are high. The eight chains are
listed in the view ``tallapoosa_sre_scan.txt`` (section 5.2). Chain 0 runs
on ``axi_clk`` and chains 1 to 7 on ``clk``.

5.1 Memory test
---------------

The block tests its five SRAMs itself (specification, section 11.2). The
chip starts the test over the AXI4-Lite port and reads the result there,
with the clocks running at their functional rates and both resets
released. The procedure is as follows.

1. Write 0x00000001 to MBIST (0x018) with ``s_axi_wstrb[0]`` set.
2. Wait at least 108,549 ``clk`` cycles from the write's response (1.054
   ms at 103 MHz), or read MBIST until BUSY (bit 0) is 0.
3. Read MBIST and MBIST_FAIL (0x01C). The test passes when MBIST reads
   0x00000002, which is DONE with no FAIL bit set. Otherwise FAIL[12:8]
   names the failing macros, and MBIST_FAIL gives the first failure for
   diagnosis, with the macro, bit, address and background (interface
   document, section 6).

The pixel path is held while the test runs and its line history is lost,
so the chip should run the test with the sensor stopped, or accept that
output resumes only after 4 + d complete line pairs. The test of release
1.4 lasts 50.6 of the shortest line periods, against 9.6 in release 1.3,
and its ID register (0x000) reads 0x53524502. A core reset stops a running
test and clears its result.

The test accesses every macro in every cycle, which is more than the pixel
workload does. The power, charge and static drop of the test and of a
scan shift of random data at 25 MHz are given in the following table with
those of the pixel workload, for release 1.3 (run 025) and release 1.4
(the layout of run 048, measured on it).
The power of the workload and of the test is given in section 4.1, and
the charge rests on the engine's figure. The shift's figures come from
the project's own target (``make shift-power``), whose drop is that of the
router's solver, fed at the same pins.

=================  ===================  ===============  ===============
Figure             Case                 Release 1.3      Release 1.4
=================  ===================  ===============  ===============
power              scan shift           15.5 mW          16.7 mW
of it, the SRAMs   pixel workload       20.0 mW          20.0 mW
of it, the SRAMs   memory test running  41.3 mW          42.4 mW
of it, the SRAMs   scan shift           0.6 mW, idle     0.6 mW, idle
charge a cycle     pixel workload       0.356 nC         0.364 nC
charge a cycle     memory test running  0.405 nC         0.470 nC
charge a cycle     scan shift           0.518 nC         0.557 nC
static drop, VDD   pixel workload       0.074%           0.071%
static drop, VDD   memory test running  0.073%           0.071%
static drop, VDD   scan shift           0.168%           0.172%
static drop, VSS   pixel workload       0.046%           0.048%
static drop, VSS   memory test running  0.024%           0.028%
static drop, VSS   scan shift           0.074%           0.078%
=================  ===================  ===============  ===============

The drop stays within the block's share of 0.2% (section 4) in all three
cases of release 1.3, and in all three of release 1.4.

In scan test (``test_mode`` high) the 280 read-capture registers hold
their shifted-in value at a capture edge, so the patterns need no mask for
them. The 20 observation registers capture the parities of the macro
inputs, so the logic that drives the macros is observed. The macros keep
their clock in the shift mode but take no access while ``scan_en`` is
high. They take one at each capture edge, so their contents are lost in a
scan test. The memory test writes every word before it
reads one, so it may run before or after a scan test. The macros' own BIST port
(``A_BIST_*``) is tied inactive inside the block.

5.2 Scan chains
---------------

``tallapoosa_sre_scan.txt`` describes the chains for the chip's pattern
generation. The router has no SCANDEF writer, and the chains are stitched
by the flow's own database script, so ``scripts/scan_chains.tcl`` traces
them in the final database, from each ``scan_out`` port back through the
scan flops' ``SCD`` pins, and writes them in the plain format below. The
scan shift check (``make check-scan``) traces the same chains in the
netlist and fails on any difference from this file, register by register,
so the shift that it simulates is the one the file describes.

Lines are words separated by blanks, and ``#`` starts a comment. Names are
those of the final netlist ``tallapoosa_sre.v``: an escaped name keeps its
backslash and ends at the blank after it.

=======================================  ==================================================
Line                                     Meaning
=======================================  ==================================================
``design NAME``, ``chains COUNT``        the block and its number of chains
``scan_cell MASTER ...``                 the scan flops: scan data in ``SCD``, scan enable
                                         ``SCE``, output ``Q``, rising edge, reset
                                         ``RESET_B`` held high by the tester
``mode shift test_mode 1 scan_en 1``     the port values while shifting
``mode capture test_mode 1 scan_en 0``   the port values at a capture edge
``chain INDEX`` ... ``end``              one chain, with the lines below
``scan_in PORT``, ``scan_out PORT``      its scan ports
``clock PORT EDGE``                      its clock port and the edge that shifts it
``length FLOPS``                         its number of registers
``inverted 0|1``                         1 where ``scan_out`` reads ``scan_in`` inverted
``cell POSITION INVERSION NAME MASTER``  each register from ``scan_in`` (position 1) to
                                         ``scan_out``; ``INVERSION`` is 1 where an odd
                                         number of inverters lies between the element
                                         before it (``scan_in`` for position 1) and its
                                         ``SCD``
``out INVERSION``                        the same between the last register and
                                         ``scan_out``
=======================================  ==================================================

In the layout of run 025 the chains hold 497 registers (chain 0, on
``axi_clk``) and 780 or 781 (chains 1 to 7, on ``clk``), 5,961 in all,
none inverted.

6 Antennas
==========

The LEF abstract carries the antenna data of every connected pin:
``ANTENNAGATEAREA`` with ``ANTENNAMODEL OXIDE1`` on the 88 inputs that
reach a gate, ``ANTENNADIFFAREA`` on the 80 outputs, and the partial
metal and cut areas of the block's own wiring up to the pin. The 29 unread
inputs (interface document, section 1, and the sign-off configuration)
reach no gate and carry no gate area. The chip's router must check its
wires into the block against these values.

7 Metal fill and density
========================

The chip's GDS takes ``tallapoosa_sre.gds``. Its fill is squares on
datatype 22 in the block's top cell, on Metal1 to Metal5 and TopMetal1, as
the following table gives. TopMetal2 and the keep-out hold no fill, and
every fill square stays 3 um inside the outline.

==========  ==========================  =========  ===================
Layer       Squares (um)                Gap (um)   Clear of metal (um)
==========  ==========================  =========  ===================
Metal1      3.0, then 2.0 centred in    0.6        0.6
            each row between the rails
Metal2 to   3.0, then 1.0 on four       0.6, 0.45  0.45
Metal5      shifted grids
TopMetal1   6.0                         3.0        4.0
==========  ==========================  =========  ===================

Metal1 to Metal4 fill stays off the SRAMs, which carry their own metal
there. The squares are fill shapes of the block's database, so the final
DEF holds the same fill as the GDS (``make check-fill``). The flow's
extraction takes them as floating metal, so the parasitics of the views
include their coupling onto the signal wires. Sign-off's extraction leaves
them out. The LEF's obstructions cover the fill, from 3.6 um (Metal2 to
Metal5) to 5.4 um (Metal1) inside the outline.

The kit's density rules measure the die, keep-out included, and every
window of 800 x 800 um at a step of 400 um. The densities over the die
are given in the following table. Run 010 had plain filler in the rows,
runs 013, 019 and 048 have the decap cells, run 019 is the layout of
release 1.2 and run 048 that of release 1.4. The figures of runs 013, 019
and 048 come from ``make check-fill`` (for run 048, ``make
eco-check-fill``) on the final GDS, which lays out its windows as the
kit's deck does, and those of run 010 from the fill step and the deck.

==========  ===========  ===========  ===========  ===========  ===============  =======
Layer       Run 010      Run 013      Run 019      Run 048      Kit's window     Within
==========  ===========  ===========  ===========  ===========  ===============  =======
Activ       30.51%       35.26%       35.38%       36.14%       35% to 55%       yes
GatPoly     24.85%       26.28%       26.05%       26.28%       15% or more      yes
Metal1      41.81%       40.29%       40.08%       39.71%       35% to 60%       yes
Metal2      41.56%       41.56%       40.66%       40.75%       35% to 60%       yes
Metal3      42.77%       42.77%       41.75%       41.45%       35% to 60%       yes
Metal4      46.04%       46.04%       45.44%       44.29%       35% to 60%       yes
Metal5      50.24%       50.24%       49.99%       49.09%       35% to 60%       yes
TopMetal1   32.11%       32.11%       32.11%       32.11%       25% to 70%       yes
TopMetal2   0%           0%           0%           0%           25% to 70%       no
==========  ===========  ===========  ===========  ===========  ===============  =======

The lowest window of each layer is given in the following table. The kit
asks for at least 25% of Activ and of Metal1 to Metal5 in every window.

==========  ===========  ===========  ===========  =========================
Layer       Run 013      Run 019      Run 048      Window's lower left (um)
==========  ===========  ===========  ===========  =========================
Activ       27.25%       29.36%       30.97%       (1,739.68, 795.16)
Metal1      35.20%       33.85%       33.24%       (1,739.68, 795.16)
Metal2      25.33%       25.44%       25.25%       (800, 400)
Metal3      26.29%       26.05%       25.67%       (800, 400)
Metal4      31.08%       31.47%       28.00%       (800, 400)
Metal5      36.08%       37.11%       33.82%       (800, 400)
==========  ===========  ===========  ===========  =========================

The Activ window at the north-east corner holds the keep-out, which has no
rows. The metal windows that bind lie at the centre of the die, where the
channel's routing leaves only narrow gaps. The ECO's wires and cells of
release 1.4 left fewer Metal2 fill squares from the main flow's fill
(260,598 over the die on run 039, against 267,656 on release 1.3's
layout), and its Metal2 window at (800, 400) held 24.94%, under the kit's
25%, on run 036. The ECO lays more Metal2 squares of the same size and
spacing in the gaps: on the layout of run 048, 8,263 beside the main
fill's 261,103, which takes that window to 25.25%, and the kit's rule
M2Fil.h passes (``make eco-density``, run 048). The LEF's
obstructions keep the chip's fill out of the block.

TopMetal2 is at 0% because it belongs to the chip, whose grid and fill on
that layer count in the die's density, so the kit's global TopMetal2 rule
fails on the block alone. It was the only marker of ``make density`` on
the GDS of run 015, on that of run 019 and on those of runs 039, 044 and
048.
