.. ===========================================================================
.. spec.rst  Tallapoosa-SRE specification
.. ===========================================================================

==============================
Tallapoosa-SRE specification
==============================

1 Design
========

Tallapoosa-SRE combines the two staggered TDI arrays of one detector module
into a super-resolved line of 4,096 samples and filters it with a 5-by-5
restoration kernel. Each array has 2,048 pixels. The leading array is
offset half a pixel across-track and two and a half lines along-track from
the trailing array. The block is a flat IHP SG13G2 hard macro clocked at
103 MHz (9.71 ns), with five 1024x64 single-port SRAMs that hold the line
history. Configuration is written over an AXI4-Lite port clocked at
51.5 MHz. Ports, registers and bus behaviour are given in the
Tallapoosa-SRE interface document; this document gives the pixel path, the
errors, the timing and the implementation.

The parameter ``COEFF_SETS`` (4 to 8) sets the number of coefficient sets.
The block is built with ``COEFF_SETS`` = 4, so the gain codes are paired.
This value comes nearest the planned 32,000 placed cells (run record
``001-coeff-sets``).

2 Normal operation
==================

2.1 Input lines
---------------

Each array delivers a line as 2,048 consecutive samples with ``valid`` high
in every cycle. ``sol`` is high with the first sample (sample 0), and the
gain code is taken with ``sol`` and holds for the line. The next ``sol`` of
the same array comes at least 2,144 cycles after the previous one. The two
``sol`` of a line pair lie at most 4 cycles apart, in either order. There
is no backpressure.

In this document a cycle is named by the ``clk`` cycle in which an input is
at its port. Every input is in the input register (stage S0) one cycle
later. ``P_T`` and ``P_L`` are the cycles in which the trailing and the
leading ``sol`` are at their ports. Edge k is the ``clk`` edge at the end
of cycle k.

2.2 Line pairs and configuration
--------------------------------

The first ``sol`` of either array that arrives while no pair is open opens
a line pair. The other array's ``sol`` joins it if it arrives within 4
cycles, that is through the fourth cycle after the first ``sol``. A ``sol``
in the fifth cycle opens no pair of its own, and the SKEW check ends the
pair. When a pair opens, the core samples CTRL.ENABLE, the delay ``d``
and the shifts ``s_T`` and ``s_L`` from the register file, and these values
hold for every row of that pair's output line. A pair opened while ENABLE
is 0 is ignored: no framing check is made, no output is produced, and the
history count is set to 0.

2.3 Registration and interleave
-------------------------------

The registration maps each array X of a line to the registered line::

    R_X[j] = X[min(max(j - s_X, 0), 2047)]

so the first ``s_X`` columns repeat sample 0 and the last ``s_X`` samples
are dropped. The interleaved line has 4,096 positions::

    I[2j] = R_T[j],    I[2j+1] = R_L[j]

and a window sample at position p reads I[min(max(p, 0), 4095)]. Positions
left of 0 therefore repeat the trailing sample R_T[0], and positions right
of 4095 repeat the leading sample R_L[2047].

2.4 Window rows
---------------

Let ``n`` be the index of the current line pair, counted in accepted pairs.
Window row ``dy`` (from -2, the oldest, to +2, the newest) interleaves
trailing line ``n - 2 + dy`` with leading line ``n - d - 2 + dy``, both
registered with the current pair's shifts. The newest trailing row is the
live trailing line. The newest leading row is the live leading line when
``d`` = 0 and a stored line otherwise. The line store holds unshifted
lines, so a change of shift applies to the stored rows too.

2.5 Output lines
----------------

The history count is the number of complete line pairs received since the
last core reset, ignored pair or framing error, up to 6. It is updated
within 16 cycles after the last sample of a pair, and STATUS shows the new
count from then on. A pair is complete
when both its lines have delivered 2,048 samples without a framing error.
An accepted pair produces an output line when the history count at its
opening is at least ``4 + d``. Otherwise ``out_valid`` stays low for that
pair. An ignored pair disarms the framing checks of both arrays from its
opening cycle.

An output line has 2,048 pairs. Pair ``j`` holds output position ``2j`` in
``out_data[13:0]`` and ``2j + 1`` in ``out_data[27:14]``. ``out_sol`` is high
with pair 0. The pairs leave in 2,048 consecutive cycles.

3 Arithmetic
============

The kernel has fourfold symmetry. Coefficient ``c_i``, with
``i = 3 |dy| + |dx|``, applies to every window sample at row distance
``|dy|`` and column distance ``|dx|`` from the center. For output position
``p`` the lane forms nine unsigned sums::

    S_i = sum of I_dy[p + dx] over all (dy, dx) with 3 |dy| + |dx| = i

where ``I_dy`` is the interleaved line of row ``dy``. The center sum has
one sample, the four axis sums two, and the four diagonal sums four, so
every sum fits in 16 bits. Each sum is zero-extended to a 17-bit signed
operand and multiplied by its signed 10-bit coefficient (8 fractional
bits). The nine products are added exactly::

    A = sum over i of c_i * S_i

and the output sample is::

    Y = min(max((A + 128) >>> 8, 0), 16383)

where ``>>>`` is an arithmetic shift, so the result is rounded half up and
saturated to 14 bits.

Each lane takes its coefficient set from the gain code ``g`` of its own
center line: lane 0 (even positions) from trailing line ``n - 2`` and lane 1
(odd positions) from leading line ``n - d - 2``. The set is::

    set = (g * COEFF_SETS) >> 3

so with 8 sets the set is the gain code, and with 4 the codes are paired.
The active sets used by an output line are those in force at the ``clk``
edge on which its first pair is multiplied; the commit rule of the
interface document places every copy outside an output line.

4 Timing of the pixel path
==========================

4.1 Time base
-------------

The live rows of a pair are the trailing line, and the leading line when
``d`` = 0. The time base of the pair is::

    P = max over the live arrays X of (P_X + max(1 - s_X, 0))

Pair ``j`` of the output line is at the output ports in cycle
``P + j + 6``.

4.2 Latency
-----------

Latency is counted from the cycle in which the newest window sample of a
pair is in its input register to the cycle in which the pair is in the
output register. The newest sample of pair ``j`` is the latest sample
``X[min(max(j + 1 - s_X, 0), 2047)]`` of a live array X. In the middle of a
line the latency is::

    L = 4 + P - max over the live arrays X of (P_X - s_X)

The first pairs of a line with a shift above 1 take no longer than this,
and the last pair of a line with a shift of 0 can take one cycle more,
because its newest sample, X[2047], is an edge copy. Over every legal skew, shift and delay the largest
latency is 8 cycles (for example ``d`` = 0, leading ``sol`` 4 cycles before
trailing, ``s_T`` = 4, ``s_L`` = 0), against the limit of 10, so two stages
are spare.

4.3 Throughput
--------------

One output line leaves for every accepted input line pair, so at the
shortest line period the block emits one output line every 2,144 cycles.

5 Framing errors
================

5.1 Checks
----------

Each array's framing checks arm at its first ``sol`` of an accepted pair
after a core reset, an ignored pair or a framing error. ``valid`` before
that is ignored without an error. An armed array has an open line from its
``sol`` until its 2,048th sample. The checks are made on the input register
in each cycle, and each check sets its STATUS bit (interface document,
section 4).

=========  ==============================================================
Error      Condition, in the cycle that the input register holds
=========  ==============================================================
SHORT      ``valid`` low while the line is open
LONG       ``valid`` high without ``sol`` in the cycle after sample 2,047
STRAY      ``valid`` high without ``sol`` in any other cycle with no open
           line
EARLY      ``sol`` with ``valid`` less than 2,144 cycles after the array's
           previous ``sol``
SKEW       the fifth cycle after a pair's first ``sol`` without the other
           array's ``sol``
=========  ==============================================================

A ``sol`` that arrives while the line is still open sets only EARLY. The
``sol`` that arms an array is not checked for EARLY.

5.2 Detection and recovery
--------------------------

An error is detected in the cycle after the input register holds the
offending input. With ``c`` the port cycle of that input, detection is in
port cycle ``D = c + 2``. For SKEW, ``c`` is ``P_first + 5``, where
``P_first`` is the port cycle of the pair's first ``sol``.

On detection the core does the following:

* it sets the STATUS bit, and ``irq`` when CTRL.IRQ_ENABLE is 1;
* it sets the history count to 0;
* pairs that would be at the output ports in cycle ``D + 1`` or later are
  dropped, and pairs up to cycle ``D`` stand;
* both arrays are disarmed; inputs at port cycles ``D - 1`` and ``D`` are
  neither checked nor paired, and each array re-arms at its first ``sol``
  at a port cycle after ``D``, which opens a new pair;
* the pair open at ``D`` never counts as complete.

The STATUS bit and the cleared history count are visible to a read
sampled on edge ``D + 1`` or later.

Because a long line is visible only at its 2,049th sample, most of its
output has already left the block when the error is detected.

6 Resets and enable
===================

The reset behaviour and minimum lengths are given in the interface
document, section 2. After a core reset, the core is disabled until it
opens a pair with ENABLE set, and the history count is 0. A ``sol`` at its
port from the second cycle after the first cycle with ``rst_n`` high is
taken. An earlier one is ignored. A core reset
released in the middle of a line ignores the rest of that line without an
error, because the checks arm only at the next ``sol``.

7 Implementation
================

7.1 Units
---------

The RTL has one module per file. The units are listed in the following
table in their order along the data flow.

===================  =========================================================  ==========
Unit                 Function                                                   Clock
===================  =========================================================  ==========
sre_input            input registers, framing checks, live-row delay lines,     clk
                     gain capture
sre_line_strip       one SRAM: write packing, read capture at the macro pins,   clk
                     unpacking, offset selection for its two lines
sre_line_store       five strips, trailing cascade T0 to T1, leading cascade    clk
                     L0 to L1 to L2, access schedule
sre_align            leading line select by d, interleave, edge replication,    clk
                     5 x 6 window register
sre_coeff_bank       active coefficient sets, copy, set select per lane         clk
sre_mac_lane         pre-adders, nine multipliers, sum, round, saturate         clk
sre_control          line pairing, time base, history count, priming, status    clk
sre_output           output registers                                           clk
sre_axi_regs         AXI4-Lite slave, register file, shadow sets, interrupt     axi_clk
sre_mbist            memory test controller, March C- and stripe elements       clk
sre_mbist_compare    memory test compare and expected word beside each SRAM     clk
sre_sram_1024x64     wrapper of RM_IHPSG13_1P_1024x64_c2_bm_bist, memory test   clk
                     multiplexer, scan observation of the macro inputs
sre_clock_gate       wrapper of sg13g2_slgcp_1                                  any
sre_reset_sync       reset synchronizer, bypassed by ``test_mode``              any
===================  =========================================================  ==========

7.2 Pipeline
------------

The following table gives the stages of the pixel path. Stage S1 of pair
``j`` is loaded at the end of port cycle ``P + j + 1``.

=====  ======================  ===================================================
Stage  Register                Work before it
=====  ======================  ===================================================
S0     input register          port
S1     window                  delay line tap, offset select, interleave, edges
S2     pre-add sums            two levels of addition
S3     products                nine 17 x 10 signed multiplies per lane
S4     partial sums            first adder levels
S5     output register         final add, round, saturate
=====  ======================  ===================================================

Each live row passes through a delay line of 8 registers behind S0. The
tap of array X is ``P - P_X - 1 + s_X`` registers, from 0 to 8, so sample
``X[k]`` leaves the tap in the cycle in which column ``k + s_X`` of the
registered line is due. The first sample of each live line is also held in
a register, which supplies the columns left of ``s_X``.

7.3 Line store
--------------

Each SRAM holds two lines at four samples a word, in bits [55:0]; bits
[63:56] are written as zero. The line with index ``k`` lies in the half
``k mod 2`` (address bit 9), at word address ``k mod 2 * 512 + w`` for
samples ``4w`` to ``4w + 3``.

=====  ========================  =====================
Strip  Lines held                Written from
=====  ========================  =====================
T0     trailing n-1, n-2         live trailing line
T1     trailing n-3, n-4         T0 read of n-2
L0     leading n-1, n-2          live leading line
L1     leading n-3, n-4          L0 read of n-2
L2     leading n-5, n-6          L1 read of n-4
=====  ========================  =====================

The strips run one schedule in groups of four cycles from the pair's time
base. In each group every strip has a read slot for one word of each of
its two lines, and writes one word over the older line. A strip writes a
word only after the read of that address in the older line. Words 0 and 1
of both lines of every strip are read in the line gap, after the previous
line's last write, and held, so the first columns of every history row are
ready when the first live column arrives. Reads run ahead of use, so a
stored row is never the newest window sample.

Within a line, a strip reads a line only if a window row or the next
strip's write takes it at the pair's delay ``d``. The reads that depend on
``d`` are given in the following table. Every other read is made at each
delay.

=====  ======  ===============  ==========
Strip  Line    Read at          Used by
=====  ======  ===============  ==========
L0     n-1     ``d`` = 0 or 1   window row
L2     n-5     ``d`` = 1 or 2   window row
L2     n-6     ``d`` = 2        window row
=====  ======  ===============  ==========

A skipped read leaves its slot empty. The macro is idle in that cycle, and
the writes keep the slots of the full schedule, so their timing does not
depend on ``d``. The word registers of a skipped line still load in their
slot and then hold a word of no row, which the row select never takes at
that delay. The reads of words 0 and 1 in the line gap fetch the first
words for the next pair, whose ``d`` is sampled only when that pair opens,
so every strip makes them at every delay. The accesses of each macro in
one line are given in the following table.

==========================  ===========  ======  ======
Macro                       ``d`` = 0    1       2
==========================  ===========  ======  ======
T0, T1, L1                  1,536        1,536   1,536
L0                          1,536        1,536   1,026
L2                          516          1,026   1,536
==========================  ===========  ======  ======

A line has 512 writes, 1,020 reads of words 2 to 511 and 4 reads in the
line gap. At ``d`` = 2, the delay of the pixel workload, the five macros
make 7,170 accesses a line instead of 7,680.

``A_DOUT`` is captured by a register at the macro pins with no logic in
between, because the clock-to-output delay is about 7.3 ns at the slow
corner. The capture register loads only in the cycle after a read of its
macro, by the pixel path or by the memory test, through a clock gate that
a read flag in the SRAM wrapper opens. ``A_REN`` is low in a write, so the
macro output holds the last word read in every other cycle, and the
register keeps exactly the word that a load would give. The word is
unpacked in the next cycle, and each strip selects its two 14-bit row
samples at its own pin edge, so sample streams rather than words cross
the channel.

7.4 Size
--------

The block was planned at about 32,000 placed cells. Synthesis gives 30,585
cells, with clock gates in place of the hold multiplexers of register
groups with a load enable (section 9), and the layout of run 025 places
36,451. The layout keeps 29,301 of the synthesized cells, and the
difference is the buffers and ties that it adds, as the following table
shows. The timing-driven placement adds the most: its buffers repair slew,
capacitance and fanout on the way, and without them the repair stage adds
as many (run 024). The hold buffers follow from the repair margin, which
run 008 derived from the flow's and the sign-off's slack. The scan-enable
tree has a fanout of 8. Decap and filler cells are not counted (section
10.1).

=====================================  ========  ========  ========
Cells of the layout                    Run 013   Run 019   Run 025
=====================================  ========  ========  ========
logic and registers from synthesis     27,392    30,720    29,301
tie cells                              1,082     1,082     262
timing-driven placement's buffers      2,999     3,454     3,174
hold buffers                           1,050     1,100     963
clock tree buffers                     888       923       945
scan-enable tree                       878       878       879
slew, capacitance and fanout repair    735       758       764
port buffers                           163       163       163
total                                  35,187    39,078    36,451
=====================================  ========  ========  ========

Each tie cell that repair places at a tied SRAM pin serves that pin
alone, 216 of them at each macro. Pins of one kind and tie level share a
tie, up to the fanout limit of 8. The pins of a kind repeat every
11.24 um along the macro's pin edge, once for each bit, so eight of them
span 78.7 um, and a tie in the middle of its group lies within 39.4 um of
each pin along the edge. Legalizing moved a tie by up to 12 um (run 024),
so a group spans at most 54.8 um, five pins, and the floorplan check holds
every shared tie to 39.4 um. The macro's test port enable, its test
clock, enables and the delay pin ``A_DLY`` keep a tie each, because a
glitch there would change an access.

8 Floorplan
===========

8.1 Outline
-----------

The outline was derived once, from the netlist frozen with the RTL, and is
fixed from then on, so that a later netlist cannot move it. The core area
is the standard-cell area after synthesis (502,729 um2) plus the macro area
(1,319,731 um2) over the starting utilization of 46%, keep-out included,
which gives 3,961,870 um2. The core is a 1.6:1 landscape rectangle on the
row grid (3.78 um) and the site grid (0.48 um), so its height is 416 rows
and its width 5,249 sites. A margin of 21 sites and 3 rows around the core
holds the pins. The keep-out side is a quarter of the die height on the
manufacturing grid. The resulting figures, which the layout flow holds as
fixed values and the floorplan check compares with the layout, are given
in the following table.

=====================  ==========================================
Item                   Size
=====================  ==========================================
die                    2,539.68 x 1,595.16 um (4,051,196 um2)
core                   2,519.52 x 1,572.48 um, origin (10.08, 11.34)
keep-out               398.79 um square
SRAM                   784.48 x 336.46 um
south gap, L1 to L2    161.28 um
=====================  ==========================================

The keep-out is a square of a quarter of the die height at the north-east
corner. It holds no cell, wire, via or strap of the block on any layer.

8.2 Macros
----------

The SRAMs face the central channel, as the following table shows. Their
pins are all on one long edge, so the north row is not rotated and the
south row is mirrored about the horizontal axis.

=========  ===========================  ===========  ==========
Macro      Place                        Orientation  Pins face
=========  ===========================  ===========  ==========
T0, T1     north row, from the west     R0           south
L0, L1     south row, from the west     MX           north
L2         south row, flush east        MX           north
=========  ===========================  ===========  ==========

The gap between L1 and L2 is the core width less three macro widths and
the spacing between L0 and L1. It holds the south pins and the clock roots.
If it fell below 120 um, L2 would move to the east edge under the keep-out
and the south pins would take its place. Each macro has a 10 um halo that
blocks cells but not wires.

8.3 Pins and logic
------------------

The pixel inputs are on the west edge within the channel, the output on
the east edge between L2 and the keep-out, and the AXI4-Lite port, the
interrupt, clocks, resets and scan ports on the south edge in the L1 to L2
gap. Horizontal pins are on Metal3 and vertical pins on Metal2 and Metal4.
Placement is timing driven, so the input registers and live-row packers
settle at the west edge, each strip's capture, unpacking and offset
selection at its own pin edge, the window and the lanes mid-channel, and
the output registers at the east edge.

9 Clocks and resets
===================

``clk`` and ``axi_clk`` enter on the south edge in the L1 to L2 gap, where
their tree roots stand. The ``clk`` tree reaches every register of the core
domain, the clock gates and the five SRAM clock pins. The ``axi_clk`` tree
reaches the register file. The two trees are balanced so that their mean
insertion delays at the registers agree, because every path between the
domains is timed as a synchronous path. The constraints add the 100 ps
port skew of the interface document, section 2, to the uncertainty between
the clocks in both directions.

Clock gates (``sre_clock_gate``) stop the strip word registers between
loads, the window and the lanes in the line gaps, the active coefficient
sets between copies, the lane coefficient registers between lines, the
shadow coefficient sets between writes, and the memory test's controller
and compare units while no test runs. A gate in each strip opens the
read-capture registers only in the cycle after a read of its macro and
holds them at a scan capture in test mode. Synthesis adds 62 gates of its
own, for register groups with a load enable such as the live-line packers
of T0 and L0 and the input delay lines, in place of their hold
multiplexers. Every gate's test enable is ``scan_en``: the layout joins
those of synthesis, which come out tied low, to the scan enable net.

The tree builder sizes each buffer to its load from ``sg13g2_buf_2`` to
``sg13g2_buf_16``, with eight sinks at most on any clock net, so most
leaves are ``sg13g2_buf_2``.

Each reset passes through ``sre_reset_sync`` on its own clock, which gives
an asynchronously asserted, synchronously released reset for most
registers and a fully synchronous reset for the registers that the other
domain reads. ``test_mode`` bypasses both.

10 Power
========

Standard-cell rails are on Metal1. Metal5 carries horizontal straps 1.8 um
wide every 30.24 um, which also cross the SRAMs' Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). TopMetal1 carries
vertical straps 4 um wide every 75.6 um, which are also the block's supply
pins. Signals use Metal1 to Metal5. TopMetal2 belongs to the chip and holds
nothing of the block. The static IR drop limit is 3% on each rail, and the
block's share of a chip budget is stated in the integration notes.

10.1 Decoupling
---------------

The row space that the logic leaves free holds the kit's decap cells, with
plain filler in the rest. The decap must hold the droop of one cycle's
charge, drawn from the decap alone, to a tenth of the supply, so it must
be at least ten times the capacitance that a cycle switches. The charge of
a cycle is the power over the supply and the clock rate, and the
following table gives it for the three cases of run 025.

=====================  ========  =========  ==========  ===========
Case                   Clock     Power      Charge      Capacitance
=====================  ========  =========  ==========  ===========
pixel workload         103 MHz   44.0 mW    0.356 nC    0.297 nF
memory test            103 MHz   50.0 mW    0.405 nC    0.338 nF
scan shift             25 MHz    15.5 mW    0.518 nC    0.432 nF
=====================  ========  =========  ==========  ===========

The power engine takes an SRAM's enables as independent, so it prices the
macros below the line store's schedule, which makes a read or a write in
a cycle and never both (run 023). Taken at the schedule, the macros add
13.9 mW to the workload and 10.9 mW to the memory test, which gives
0.390 nF and 0.411 nF. The macros take no access in the shift
(section 11.3), so its figure stands either way, and the scan shift sets
the rule at 4.32 nF. The kit also asks for at least 35% of Activ over the
die. A target of 4.7 nF meets both (4.69 nF remain after the repair
that follows detailed routing), and the shift's own target (``make
shift-power``) fails where the decap placed is below ten times the
shift's capacitance.

Each decap cell's capacitance is taken from the kit's transistor models
at 1.2 V: 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4``. The cells are placed after global routing, guided by
the static drop map of VDD at the slow corner with the block fed at its
TopMetal1 pins, so that the worst-fed rows are served first. They go in
before detailed routing, so that the router keeps its Metal1 and vias clear
of the cells' own Metal1 (kit rule M1.b). The rest of the free row space
stays plain filler, which the repair after detailed routing takes for its
buffers. The keep-out and the macro halos have no rows and hold none. The
result is given in the following table for releases 1.1 (run 013), 1.2
(run 019) and 1.3 (run 025).

========================================  ==============  ==============  ==============
Decoupling                                Run 013         Run 019         Run 025
========================================  ==============  ==============  ==============
``sg13g2_decap_8``                        109,401         109,211         128,671
``sg13g2_decap_4``                        6,134           6,499           6,943
capacitance                               3.99 nF         3.99 nF         4.69 nF
row area of decap                         81%             83%             95.7%
Activ over the die                        35.26%          35.38%          36.07%
Activ, lowest 800 um window               27.25%          29.36%          30.50%
========================================  ==============  ==============  ==============

10.2 Metal fill
---------------

Metal1 to Metal5 and TopMetal1 carry fill squares, which the layout
places as fill shapes of its database before the final stage. The final
DEF and the GDS therefore hold the same fill, and the flow's own
extraction takes it as floating metal in the parasitics of the final
stage and of the hand-off views. The squares, their spacing and the
densities they give are stated in the integration notes, section 7.
Sign-off's extraction leaves the DEF's fill shapes out, so setup and hold
with the fill are checked by the flow's extraction at the slow and fast
corners in both modes.

11 Test
=======

11.1 Scan
---------

Every register is a scan register. The flops are swapped for their scan
twins after the floorplan and stitched by location after the first global
placement into eight chains: one on ``axi_clk`` and seven on ``clk``. No
chain crosses a clock domain and none ends on the first stage of a reset
synchronizer. ``scan_en`` drives a buffer tree of fanout 8. In the shift
mode both clocks run at 25 MHz from the tester, ``scan_en`` and
``test_mode`` are high, clock gates are open and reset synchronizers are
bypassed. The constraints of the shift mode hold only ``test_mode``, so
that the enable's tree is timed against its 4.9 ns port budget before each
capture edge, and the functional paths are timed at 40 ns as well. The
chains of the final layout are written as a hand-off view for pattern
generation (integration notes, section 5.2), and the scan shift check of
the project compares its own trace of the netlist with that view.

11.2 Memory test
----------------

A memory built-in self-test (MBIST) checks the five SRAMs. It is started
and read over the register port (interface document, section 6) and runs
at the core clock on all five macros at once, with one access a cycle.
The controller (``sre_mbist``) applies March C- on a solid background and
then six stripe elements, S1 to S6, each on a background of its own. The
elements are given in the following table in the order in which they run,
with ``N`` = 1,024 words.

=======  ========================  =====  ======================  =======
Element  Background, bits [55:0]   Order  Operations              Cycles
=======  ========================  =====  ======================  =======
M0       solid                     up     write 0                   1,024
M1       solid                     up     read 0, write 1           2,048
M2       solid                     up     read 1, write 0           2,048
M3       solid                     down   read 0, write 1           2,048
M4       solid                     down   read 1, write 0           2,048
M5       solid                     up     read 0                    1,024
S1       B1 ``0xAAAAAAAAAAAAAA``   up     stripe walk, 16 a word   16,384
S2       B2 ``0xCCCCCCCCCCCCCC``   up     stripe walk, 16 a word   16,384
S3       B3 ``0xF0F0F0F0F0F0F0``   up     stripe walk, 16 a word   16,384
S4       B4 ``0x00FF00FF00FF00``   up     stripe walk, 16 a word   16,384
S5       B5 ``0xFF0000FFFF0000``   up     stripe walk, 16 a word   16,384
S6       B6 ``0xFFFFFF00000000``   up     stripe walk, 16 a word   16,384
total                                     106 a word              108,544
=======  ========================  =====  ======================  =======

Up is address 0 to 1,023 and down is 1,023 to 0. On the solid background
every tested bit of a word takes the March value. Background ``B_k`` sets
bit ``i`` of a word to bit ``k - 1`` of ``i``, so B1 alternates from 0 at
bit 0, and B6 sets bits 32 to 55. At every address, stripe element ``S_k``
writes and reads back ``B_k``, all ones, ``~B_k``, all zeros, ``~B_k``,
all ones, ``B_k`` and all zeros, in that order, which gives 16 operations.
The walk makes each of the eight changes between a solid word (0 or 1) and
a stripe word (``B_k`` or ``~B_k``) exactly once.

Bits [55:0] of every word are tested, which are the bits that the pixel
path stores and reads. Bits [63:56] are written as zero on every
background and never read, so a fault in them cannot reach the output, and
they are not compared.

With its idle cycle ahead of the first access and three cycles after the
last, the test takes 108,548 ``clk`` cycles, 1.054 ms at 9.71 ns. The test
of release 1.3 took 20,484 cycles (198.9 us).

11.2.1 Fault classes
~~~~~~~~~~~~~~~~~~~~

March C- on the solid background is the test of release 1.3 without its
second pass, and it finds the same classic fault classes in each macro:
stuck-at and transition faults of every cell, the address decoder faults
in which an address reaches no word, two addresses reach one word or one
address reaches two words, and the unlinked inversion, idempotent and
state coupling faults between cells of different words. The macro
multiplexes two words onto each column group. With the usual bit
interleave, a cell's neighbours in its row belong to the word at the other
column address, and coupling between them is coupling between words.

The solid background writes every bit of a word with the same value, so it
cannot set two bits of one word apart. The stripe elements do, and B1 sets
every pair of neighbouring bits apart. They find the coupling faults
between two bits of one word, modelled as follows.

A fault couples an aggressor bit ``a`` to a victim bit ``v`` of the same
word, where ``a`` and ``v`` are different bits of [55:0]. It is sensitized
in a write either by a transition of ``a`` or by the state that ``a``
holds after the write, as the following table gives for each class.
Every write drives all 64 bits, because ``A_BM`` is held high. When a
write gives ``v`` a value other than the one it holds, ``v`` takes the
written value. When it gives ``v`` the value that it holds and sensitizes
the fault, ``v`` takes the faulty value of the table instead. A read
returns the stored word and changes nothing. A fault is found when a read
returns a word that differs from the expected word.

============  =====================================  ==============  =========
Class         Sensitized when, in the write          Victim becomes  Per pair
============  =====================================  ==============  =========
inversion     ``a`` rises (0 to 1) or falls          inverted        2
              (1 to 0)
idempotent    ``a`` rises or falls                   ``F``, 0 or 1   4
state         ``a`` holds ``S`` (0 or 1) afterwards  ``F``, 0 or 1   4
============  =====================================  ==============  =========

The 56 tested bits form 56 x 55 = 3,080 ordered pairs, which gives 30,800
faults. The content of a word is unknown when the test starts, so a fault
counts as found only when it is found from each of the four start values
of ``a`` and ``v``.

Any two bits of [55:0] differ in at least one of the six bits of their
index. If they differ in bit ``k - 1``, then ``B_k`` gives them opposite
values, and every write of ``S_k`` changes exactly one of the two bits. In
the walk the aggressor rises once with the victim at 0 and once with it at
1, and falls in the same way, so every fault of the pair is sensitized
while the victim holds a value that the fault changes, and the read that
follows returns the faulty victim.

11.2.2 Model
~~~~~~~~~~~~

A model of one word (``tests/word/word_model.py``, run by ``make
word-model``) applies the sequence to each of the 30,800 faults from each
start value. The address order plays no part within one word. The model
finds all 30,800 faults: 6,160 inversion, 12,320 idempotent and 12,320
state faults. The following table gives, for each class, the background of
the element by which a fault is found from every start.

==========  =====  ======  =====  =====  =====  ====  ====  ======
Class       solid  B1      B2     B3     B4     B5    B6    Total
==========  =====  ======  =====  =====  =====  ====  ====  ======
inversion       0   3,136  1,568    784    384   192    96   6,160
idempotent      0   6,272  3,136  1,568    768   384   192  12,320
state           0   9,296  1,568    784    384   192    96  12,320
all             0  18,704  6,272  3,136  1,536   768   384  30,800
==========  =====  ======  =====  =====  =====  ====  ====  ======

Under the same model the test of release 1.3, March C- on the solid and
then on the alternating background (B1), finds 3,108 of the 30,800
faults. The target fails when a fault-free word fails the sequence or a
fault is missed. With S3 left out (``--leave-out B3``) it misses 448
faults and fails. Data retention and read disturbance are not tested.

11.2.3 Structure
~~~~~~~~~~~~~~~~

Each strip compares the word in its read-capture register with the
expected word, one cycle after the capture, in a compare unit placed
beside its macro (``sre_mbist_compare``). The controller sends every word
as a March value and a background number (0 for solid, ``k`` for
``B_k``), and each strip builds the 56-bit words from them at its own pin
edge, so no 56-bit bus crosses the channel. The wires from the controller
to each strip are given in the following table.

========================  =====  ===============================================
Signals                   Wires  Content
========================  =====  ===============================================
select                    1      the test holds the macro's port
enable, write             2      access of this cycle
address                   10     word address of this cycle
write value, background   4      word of the next write, one cycle ahead
expected value,           4      word that the next compare expects, one cycle
background                       ahead of check
check                     1      the compare of this cycle counts
total                     22     18 in release 1.3
========================  =====  ===============================================

The controller takes seven wires back from each compare unit, the fail
flag and the six-bit lowest failing bit. Each compare unit registers its
own copies of both broadcast words. The write word is sent from the controller's next state, so the copy holds
it in the cycle of the write. The strip forms the 56-bit write word beside
its macro from the compare unit's copy, and the compare unit forms the
expected word from its own. These per-strip registers are needed because
flat synthesis merges logic that is equal in every strip. Without them one
56-bit pattern was built once and run across the die, and the first trial
layout failed setup by 8.8 ns.

Both words are formed from shared terms. At most one stripe is selected
at a time, so the stripes of index bits [2:0] and those of index bits
[5:3] never both set a bit of the word: bit ``i`` is a low term of
``i[2:0]``, which also carries the value, exclusive-or a high term of
``i[5:3]``. Each strip forms 8 low and 7 high terms for each word, each
term read by at most 8 bits, so that a word costs one exclusive-or gate a
bit and its terms need no fanout buffers. The terms are kept as nets
through synthesis, which would otherwise rebuild each bit from the four
register bits.

The expected word now takes part of the compare cycle, so the unit finds
the lowest failing bit by a tree of pairs, in place of the priority chain
of release 1.3. A priority chain failed setup by 2.6 ns on the trial
layout. The tree's leaves take a bit's mismatch only while ``check`` is
high; with no failure the tree gives bit 63, and the controller reads the
lowest failing bit only with a failure, so the result is the same.
Synthesis does not keep the gate on each leaf: in the netlist of release
1.4, ``check`` reaches 84 gates of the five trees, so only the parts of
each tree above them stand still while the capture register follows the
pixel path's reads. The registers of each
compare unit are given in the following table, and all of them are clocked
by its own clock gate.

========================  ====  ==========================================
Register                  Bits  Content
========================  ====  ==========================================
write value, background   4     copy of the next write word
expected value,           4     copy of the expected word
background
fail                      1     the compare failed
fail bit                  6     lowest failing bit
total                     15
========================  ====  ==========================================

The new logic was estimated before the ECO at 110 to 200 cells a strip
for the patterns and the compare, and about 80 cells in the controller,
650 to 1,100 cells in all, plus hold, fanout and clock buffers. The registered
copies add 8 registers a strip. The goal on placed cells of release 1.4
(section 13.3) is derived from this estimate in the following table.

==========================================  ==========
Item                                        Cells
==========================================  ==========
placed cells of release 1.3 (run 025)       36,451
new logic, top of the estimate              1,100
hold, fanout and clock buffers              200
goal, ``placed_cells``                      37,751
==========================================  ==========

11.2.4 Status, clocks and the pixel path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller records the first failure: the macro, the lowest failing
bit, the word address and the background of the element in which the
failing read was made (0 for March C-, ``k`` for ``S_k``). A solid word
read inside ``S_k`` records ``k``. The register that the bus reads is
given in the interface document, section 6.

The controller's sequence and compare registers and the compare units run
on gated clocks, which open only while a test runs. The status that the
bus reads (busy, done, the fail flags and the first failure) stays on the
free ``clk`` with the synchronous core reset, so each core reset clears
it.

The SRAM read path is unchanged, because the comparison starts from the
capture register. While the test runs, the core treats the pixel path as
at a framing-error detection without a status bit (section 5.2). The line
history is lost, and the output resumes after the test as after such a
detection. The outcome of every request during a test is given in the
interface document, section 6.

11.3 Test access around the macros
----------------------------------

A memory test through the macro's BIST port, or through a multiplexer
placed after a strip's address and enable logic, leaves that logic
untested, and scan cannot see it behind a macro whose read data it cannot
predict. Strip T1's address bit 9 stuck at 1, for example, would pass such
a memory test, yet two history rows would then share one half of the
macro. The block covers the nets on both sides of each macro with two
tests, as follows.

* The memory test enters through a multiplexer ahead of the macro's
  functional port, inside the wrapper. It therefore also tests the
  multiplexer's output nets, the macro's functional input pins, its read
  data pins [55:0], and the path from them into the capture register.
* In test mode (``test_mode`` high), four observation registers in each
  wrapper capture the parities of the macro's 69 functional input nets
  (address, enable, write, read and data bits [55:0]) after the
  multiplexer. The capture registers are then clocked through a clock gate
  that ``test_mode`` closes outside shift, so at a scan capture they hold
  their shifted-in value instead of loading the unknown macro output. Scan
  therefore observes the strip's address, enable and data logic and both
  legs of the multiplexer, and no capture register needs a mask.

While ``scan_en`` is high, the wrapper holds the macro's enable and write
inputs low after the multiplexer, so the macro takes no access in the shift
mode, in which its address and data follow the shifting registers. The
pixel path and the memory test run with ``scan_en`` low and are unchanged.
The observation registers take the nets after this gate, so a scan capture
observes them as before, and a gate output stuck at 0 shows in their
parity. At a capture edge the macro still takes the access that the
shifted-in state gives, so its contents are lost in a scan test.

The macro's BIST port was not used. A test through it would not reach the
functional input pins or the multiplexer that the macro holds inside, and
the datasheet forbids an access in the cycle before and after
``A_BIST_EN`` changes, which a start in mid-line would break. The
multiplexer keeps one rule of its own: it switches only in a cycle in
which the test makes no access, and the test makes none in the cycle after
a switch either. An assertion in the wrapper checks the rule in every
bench run on the RTL.

The cost is given in the following table, from separate synthesis of each
unit at the slow corner, and from the synthesis of the whole block against
that of release 1.1.

=========================================  ==========
Item                                       Cells
=========================================  ==========
controller (``sre_mbist``)                 277
compare units, 5 x 183                     915
wrappers: multiplexer and observation,     1,250
5 x 250
block after synthesis, against release     31,079
1.1 (28,668)                               (+2,411)
=========================================  ==========

The read path from ``A_DOUT`` to the capture register holds no added
logic. Its capture clock now passes the clock gate, which the clock tree
balances. In the flow's view without fill at the slow corner, its worst
setup slack is +1.374 ns in the layout of run 019 against +1.273 ns in
that of release 1.1. The address, enable and data inputs pass one
multiplexer. Their worst setup slack in the same view is +2.438 ns, on
the test's data value from the controller to a data input of T0, against
+5.152 ns in release 1.1.

The following table lists every macro pin that neither test reaches,
counted over the five macros. None of them can change the pixel path.

===========================================  =====  ==========================================
Macro pins                                   Count  Reason
===========================================  =====  ==========================================
``A_DOUT[63:56]``                            40     not read by the block
``A_DIN[63:56]``                             40     tied to 0 in both modes, bits not read
``A_BM[63:56]``                              40     tied to 1, bits not read
``A_DLY``                                    5      tied to 1, the model ignores it
``A_BIST_CLK``, ``A_BIST_MEN``,              710    tied to 0, act only with ``A_BIST_EN``
``A_BIST_WEN``, ``A_BIST_REN``,                     high
``A_BIST_ADDR``, ``A_BIST_DIN``,
``A_BIST_BM``
===========================================  =====  ==========================================

``A_BIST_EN`` stuck at 1 and any of ``A_BM[55:0]`` stuck at 0 fail the
memory test, so they are reached. All 69 functional input nets of each
macro (345 in all), its clock and ``A_DOUT[55:0]`` (280) are reached by
both tests or, for the read data, by the memory test.

12 Verification
===============

The testbench compares every output pair, bus response and register read
with a cycle model of this document and the interface document. Its
AXI4-Lite master drives random addresses, data and strobes whenever the
matching valid is low. The sign-off's mutant check runs every bench run on
30 mutants drawn over the RTL and 20 drawn in the control logic. The
following table lists the mutants that survived the default draw or the
draws of seeds 2 and 3, in release 1.1 or 1.2, each with the run or check
that catches it or the reason why no legal input sequence shows it at the
ports. With the power changes of release 1.3 the default draw catches 27
of 30 and 17 of 20 (run 025), and on the same RTL the draw of seed 2
catches 28 and 19 and that of seed 3 29 and 19. Three of the reasons are proved by ``make
proof-mutants``, which shows each mutant equal to the RTL at the ports by
k-induction. Two mutants of the compare units are caught by the fault runs
of ``make mbist-faults``, and one of the read skips by ``make read-use``,
which runs the bench's geometry and workload runs with a checker that
flags every SRAM read that no window row or cascade write takes. The
sign-off's mutant check runs neither.

======================================  ====================================  ==========================================================
Mutant                                  Change                                Run or reason
======================================  ====================================  ==========================================================
sre_reset_sync.sv:36 ``reset_n``        ``test_mode`` stuck at 0 at the       ``+test=bypass`` checks that, with ``test_mode`` high, a
                                        reset of the bus registers, so in     read offered in the cycle in which a reset ends is
                                        test mode they leave the register     accepted with the latency of normal operation, that STATUS
                                        reset through the synchronizer        takes the core reset on the first ``clk`` edge, and that a
                                                                              read held through the core reset is taken on the second
                                                                              ``axi_clk`` edge after the first ``clk`` edge of the
                                                                              release.
sre_input.sv:174 ``since_sol``          counts on past 2,144 and wraps at     ``+test=framing`` checks that a pair after a gap of
                                        4,096, so a later ``sol`` can set     two line periods sets no EARLY error.
                                        EARLY
sre_clock_gate.sv:12 ``clk``            clock of the coefficient copy gate    No legal input shows it. The active sets are read only
                                        inverted, so the active sets load on  when the lane registers load with the first pair of an
                                        the falling ``clk`` edge within the   output line, at least 2 cycles after every copy (interface
                                        copy cycle                            document, section 5). The shadow sets change on rising
                                                                              edges only, so both edges copy the same values.
sre_control.sv:182 ``pair_age``         SKEW age check stuck at 0 in the age  No input shows it. Ages 5 to 7 all keep the join window
                                        count, so the age runs 5, 6, 7, 0     closed. A SKEW check at age 6 or 7 needs the state that
                                        instead of 5, 0                       already failed the check at age 5, and that detection
                                                                              clears the age. Proved by ``make proof-mutants``.
sre_axi_regs.sv:384 ``read_address``    load condition inverted, so the       No master that keeps to AXI4-Lite shows it.
                                        register takes the address of the     ``s_axi_arready`` rises only for an ``s_axi_arvalid`` that
                                        edge before the handshake             an edge registered earlier, and from then until the
                                                                              handshake the master holds the valid and the address, so
                                                                              both edges carry the same address. Proved by
                                                                              ``make proof-mutants`` for such a master.
sre_axi_regs.sv:134 ``request_data``    load condition inverted, so the       As above, with ``s_axi_awvalid``, ``s_axi_wvalid`` and
                                        register takes the data of the edge   ``s_axi_wdata``. Proved by ``make proof-mutants``.
                                        before the handshake
sre_axi_regs.sv:119 ``write_request``   kept through the register reset       No legal input shows it. The first ``axi_clk`` edge of a
                                                                              reset, which lasts at least 4 cycles, loads it from
                                                                              ``write_transfer``, which the reset holds at 0. Until then
                                                                              the held request address selects ID, which a write does
                                                                              not change, and the response registers are held.
sre_axi_regs.sv:119 ``write_transfer``  kept through the register reset       No legal input shows it. It reaches only the held request
                                                                              registers and the readies, which the reset blocks, and the
                                                                              first ``axi_clk`` edge of the reset loads it with 0.
sre_control.sv:170 ``lead_arrived``     kept through the core reset           No input shows it. It is read only while a pair is open,
                                                                              waits for its start or reaches the SKEW check, and each of
                                                                              these begins with an opening, which loads it.
sre_line_strip.sv:251 ``word_b``        slot 0 of strip L1 kept through the   No input shows it. After a core reset the first output
                                        core reset                            line needs at least 4 complete pairs, and the schedule of
                                                                              the first pair already reloads every slot from the SRAM.
sre_line_strip.sv:281 ``sample_a``      ``window_busy`` stuck at 0 in the     No input shows it. In the window the advance is low only
                                        preset of strip L1, so sample 1 is    in the first ``s_L - 1`` columns, where the register holds
                                        reloaded in every window cycle        sample 1 already and slot 0 still holds word 0, and in the
                                        without an advance                    last column, which takes no new sample.
sre_mbist_compare.sv:31 ``lowest``      a bit of the constant bit number      No bench run shows it, because the kit's SRAM model has no
                                        inverted, or stuck at 1, in the       fault and the bench may not plant one, so no compare
                                        compare unit of T1 or L1, so a        fails. The 280 bit runs of ``make mbist-faults`` make
                                        failure reports a wrong BIT           each bit of each macro the only failing bit once and
                                                                              check the BIT reported; a copy with a wrong constant for
                                                                              bit 37 fails five of them.
sre_line_strip.sv:139 ``fetch_a``       ``use_a`` stuck at 1 in strip L2, so  No output shows it. At ``d`` = 0 no window row takes line
                                        L2 reads line n-5 at ``d`` = 0        n-5, and the row select never takes the word registers
                                                                              that the read loads. It costs power only.
                                                                              ``make read-use`` flags 3,570 unused reads in the
                                                                              geometry run.
sre_control.sv:105 ``pair_open``        stuck at 0, or its bound of age 4     No input shows it, by a reason read from the RTL and not
                                        inverted so that it covers ages 5 to  proved. A pair opens only at age 0, so ``pair_open``
                                        7 (ECO level)                         decides only whether a second ``sol`` of an array that
                                                                              has arrived counts again, and whether a pair opened while
                                                                              ENABLE is 0 starts its window once ENABLE is set in its
                                                                              join window. The first is an EARLY error, whose detection
                                                                              drops the pair before any of it reaches the output. The
                                                                              second produces no output, since the ignored pair set
                                                                              the history count to 0; the bench's case of an ENABLE
                                                                              write in a join window shows the output exact after it.
======================================  ====================================  ==========================================================

The table was drawn on the RTL of release 1.3. In release 1.4 the compare
unit finds the lowest failing bit by a tree of pairs (section 11.2.3), so
the row of ``sre_mbist_compare.sv:31`` names logic that the ECO level
replaces. The ECO level's bench adds cases that start the memory test in
test mode, where each strip's capture register holds the last word that
the pixel path read (section 11.3). The first compare of M1 then fails on
a word that the bench planned, in a macro and bit that it predicts, so the
bench sees the compare trees and the word that a strip's last read
loaded. Through a read-skip case it also catches the ``fetch_a`` mutant of
strip L2, whose row above holds for release 1.3's bench. The mutant check
of the ECO level's RTL of release 1.4 catches 28 of 30 and 18 of 20 in
the default draw (run 048), 28 of 30 and 19 of 20 in the draw of seed 2
and 29 of 30 and 19 of 20 in that of seed 3 (run 047). Its survivors are
rows of the table (``word_b``, ``read_address``, ``request_data``,
``lead_arrived``, ``pair_age``, the copy gate's clock, ``window_busy`` and
``pair_open``). Two draws had each left one leaf
of a compare tree's gate by ``check`` stuck at 0 unseen: bit 5 of macro 1
in the default draw on the RTL of trial T25, and bit 46 of macro 4 in the
draw of seed 3. The bench now holds a failing word on each of those bits.
On the ECO RTL of release 1.4's earlier layouts, the draw of seed 3 also
left ``active`` stuck at 1 in ``active & reading`` of the line store,
which no output shows because ``reading`` is high only while ``active``
is; that reason was read from the RTL, not from this document. The fault runs of ``make mbist-faults`` also
run on the ECO level's patched RTL, with coupling faults within a word on
chosen pairs of bits, and each case there checks the background that
MBIST_FAIL records as well as the macro, bit and address.

13 ECO of release 1.4
=====================

13.1 Start
----------

Release 1.4 changes the memory test (section 11.2) on the routed layout of
release 1.3, as an ECO, since the RTL is frozen and the freeze record
requires an ECO for every change to it. The
locked RTL and testbench are copied and patched (``eco/rtl.patch`` and
``eco/tb.patch``), and a hunk that does not apply exactly fails the build.
The level ``tallapoosa_sre`` rebuilds release 1.3, and its final DEF must
match release 1.3's digest (``make check-start-digest``) before the ECO
level ``tallapoosa_sre_eco1`` is built from it.

The patch also changes the commit path and the opening of a pair:

* A register reset loads the commit request from the core's acknowledge,
  except on an edge where the core loads the acknowledge with the request,
  where the request keeps its value, and on an edge of the core's
  synchronous reset, where the request is set to 0. The core loads the
  acknowledge with the request on every edge of its synchronous reset and
  on the first edge after it, and makes no copy on that first edge, so the
  next ``clk`` edge takes up a request set to 0 on the reset's last edge,
  and no reset makes a request. A COMMIT taking effect on the last edge of
  the core's synchronous reset is taken into its reload.
* The reload that a core reset marks ends only at a line start. A copy
  made while the core is disabled leaves it pending (interface document,
  section 5).
* A pair opens only at pair age 0, so a ``sol`` in the fifth cycle, that
  of the SKEW check, opens none (section 2.2).

The start of the ECO is release 1.3's final DEF, copied read-only into a
folder that no stage of the ECO writes. The sign-off's frozen check
compares the ECO layout with this copy, so an ECO stage cannot overwrite
its own reference. Every cell of the start keeps its place. The only cells
removed are those that the patch leaves without loads and the registers
that the new test drops, each listed in the frozen table, apart from the
decap and filler cells that make room, which the placement check leaves
out.

13.2 Patch
----------

The patched RTL is synthesized with the unchanged synthesis script.
``scripts/eco_patch.py`` then compares the new synthesis with release
1.3's layout netlist at every point that equivalence compares: register
inputs, clock-gate enables, macro input pins and output ports. Each point
is compared by random simulation of 4,096 words, in which the bits of a
bus take their values together, so that decoders and end-of-count
compares also see their rare values. The scan enable and test mode are
free like any other input, so that the gating that keeps the macros idle
while shifting is compared too. Inside the changed units (the controller,
the compare units and the macro pins) a point whose cone holds a value too
rare for random words must also match in structure, unless both cones are
a tie through buffers and inverters.

At a point that differs, the logic is rectified in place. Every gate of
the same function is kept and its inputs are rewired, and only the cones
that differ are copied from the new synthesis, on nets of the layout that
already carry an equal function wherever one exists. A hold delay chain
ahead of a macro pin is kept, with its input taken to the new function,
an input port is taken only where no buffered net carries it, and a tie
takes at most eight loads. A start net that already has eight loads takes
no more where another start net of the same function has room, since the
repairs leave some start drivers as they are (the scan enable tree's) and
a load on a net with room needs no buffer. New registers are
the scan twins of the new synthesis's flops, and a removed register closes
its scan chain behind it. A macro input pin keeps its net, and the logic
ahead of that net changes, because the observation registers take the nets
at the macro pins (section 11.3). Cells left without loads are removed,
and the patched netlist is compared again at every point on new random
words.

Random words cannot tell two functions apart where they differ only in
values that the words never reach. The sign-off's equivalence and RTL
checks found seven such registers on a trial layout (runs table, run 028):
read data bits 0 and 1 and five bits of the first failure and the compare
units' lowest failing bit. The input cones of those registers, of the same
registers of every compare unit, and of the first failure's bit and macro
are copied whole from the new synthesis, down to nets of equal structure
(``ECO_COPY`` in ``eco/eco.mk``). So are those of the registers whose
functions the pair opening changes only at pair age 5: the history count,
which the patch's own check found wrong, and the line-done flags and the
framing errors, which the sign-off's equivalence found wrong on a trial
layout (run 047).

The lanes keep their gates. Their RTL is unchanged, yet the new synthesis
restructured 848 of the 948 lane register cones. The sign-off's
equivalence proved release 1.3's lane gates against the new synthesis in
41 s on a trial run, so the lanes are not patched.

13.3 Layout
-----------

The ECO layout is built in the steps of the following table. The start
cells are locked throughout, and the repairs size and buffer only the
loads of new cells and nets.

====  =====================  ==============================================================
Step  Script                 Work
====  =====================  ==============================================================
1     ``eco/patch.tcl``      The edits are applied, and each new cell is given a target by
                             the start cells that it serves.
2     ``eco/patch.tcl``      The new cells are placed in decap and filler sites, each run
                             of sites costed by its distance and by the decap it loses.
3     ``eco/patch.tcl``      Each new register is clocked from the nearest leaf of its
                             gate within 60 um that keeps a place free, or else from a
                             copy of that leaf's gate or buffer on the same inputs, in a
                             cluster beside it. A start net takes a copy only where it
                             feeds buffers alone; otherwise its driver is copied in turn.
                             Each buffer copy takes the size whose registers' mean clock
                             arrival is nearest to that of its original's registers, with
                             load slews within 0.12 ns at the slow corner, and a copy that
                             stays over 0.06 ns early gets a sized buffer in front of it.
4     ``eco/patch.tcl``      Each new register is stitched into the shortest ``clk`` scan
                             chain, and takes the scan enable of its nearest flop, or of
                             a buffer copy where that net is full.
5     ``eco/patch.tcl``      The repair runs twice with 0.8 ns of setup margin and 20%
                             slew and load margins, mending hold misses only, on release
                             1.3's sign-off parasitics for the nets that the ECO left
                             alone and placement estimates for the rest.
6     ``eco/patch.tcl``      The rows are refilled, decap first, the start's four- and
                             eight-site filler cells included. Start clock nets whose load
                             slew is over 0.20 ns at the slow corner take the clock tree's
                             non-default rule. Every changed net is routed again
                             globally.
7     ``eco/route.tcl``      The changed nets are routed in detail.
8     ``eco/route.tcl``      The repair runs on their extracted wires with the hold margin
                             of 0.07 ns and 1.2 ns of setup margin, with every start cell
                             held, and the nets of every cell that it adds, sizes or moves
                             are routed again. Antennas are checked.
9     ``eco/route.tcl``      Each clock net that an ECO cell drives, with two loads or more
                             and a load slew over 0.20 ns at the slow corner on the
                             extracted wires, is split by an ``sg13g2_buf_4`` at the middle
                             of its loads, and the changed nets are routed again.
10    main flow              Metal fill, final stage, GDS and views are built on the ECO's
                             folders; the ECO adds Metal2 fill squares on eight more grids
                             in the gaps of the main fill.
====  =====================  ==============================================================

Release 1.4's layout is that of commit d5e3cf9 (trial T35 of run 047,
signed off in run 048): the mended commit path and the split of one clock
gate copy's net (step 9), on top of the words formed from shared terms and
the patch passing the loads of full start nets on (trial T28 of run 043). The
sizing of the copies, the refill's decap and
the non-default rule came from the trials of run 035: the copies' registers
had arrived up to 0.26 ns early, the refill had put eight-site filler
cells where decap fitted, and the coupling of new wires beside the net of
one compare gate had broken the clock slew limit on its seven registers.

The setup margin is kept for the detailed wires, the metal fill and the
final extraction, which the patch stage cannot see. On a trial layout the
metal fill took up to 1.0 ns from the long wires of a test data leg, where
it took 0.08 ns in release 1.3. The repair after
detailed routing is needed because the short scan hops of new registers
lose up to 0.1 ns of hold between the global route's estimate and their
extracted wires. The metal fill comes last, on the repaired rows.

The goals of the ECO level are given in the following table. The other
limits are those of the level ``tallapoosa_sre``.

=================  ==========  ===================================================
Goal               Limit       Derivation
=================  ==========  ===================================================
``power_mw``       44.43 mW    release 1.3's 43.99 mW on the workload plus 1%
``cells_moved``    0           no cell of release 1.3's layout moves
``placed_cells``   37,751      release 1.3's 36,451 cells plus the estimate of
                               section 11.2.3
=================  ==========  ===================================================

The power goal is judged on the sign-off's power engine. The placed cells
are those of release 1.3, less the cells that the patch removes, plus the
cells that the patch and the repairs add. New cells take decap sites, so the decap after the
refill must still meet the rule of section 10.1. The figures of the ECO
layout are given in the release notes, section 1.
