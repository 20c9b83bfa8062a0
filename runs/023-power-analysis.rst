.. ===========================================================================
.. 023-power-analysis.rst  Power and cell analysis of release 1.2's layout
.. ===========================================================================

023 Power and cell analysis of release 1.2's layout
===================================================

Release 1.2 draws 51.47 mW on the workload and places 39,078 cells, where
the plan was about 32,000 (specification, section 7.4). This run breaks
the power and the cells of that layout down, to find what a next layout
can save. It reads the outputs of the sign-off in run 021 (commit 4b46eed)
and changes nothing in the design or the flow. Every figure below is from
run 021 unless another run is named.

``scripts/power_breakdown.py`` makes the analysis from the sign-off
folder: ``power/instances.tsv`` (power of each instance at the typical
corner on ``+test=workload +seed=1``), ``activity/activity.tcl``,
``layout/final.v``, ``power/macro0.lib`` and ``report.json``, with the
kit's typical Liberty for the clock pins and the leaf buffers, and the
flow's logs and stage databases of the same layout for the repair
buffers:

::

    python3 scripts/power_breakdown.py SIGNOFF_DIR --pnr build/pnr -o power_breakdown.txt

It takes 21 seconds. Its output for run 021 is committed as
``runs/023-power-breakdown.txt``, with a banner that names the script and
the folders it read. The flow folder read is that of a build of the same
commit, whose sign-off gave the same VDD drop map, byte for byte, as run
021.

Power by class
--------------

The classes sum to the figures of ``report.json`` to the microwatt, as
the following table shows (mW). The engine books the clock tree and the
clock gates as clock, and the registers' clock pins under sequential.

=============  =======  ========  =========  =======  ======  ===========
Class          Cells    Internal  Switching  Leakage  Total   report.json
=============  =======  ========  =========  =======  ======  ===========
clock          978      3.493     2.925      0.001    6.419   6.419
sequential     5,960    15.497    1.646      0.004    17.147  17.147
combinational  183,195  1.842     3.578      0.093    5.513   5.513
macro          5        22.360    0.021      0.004    22.385  22.385
total          190,138  43.193    8.170      0.102    51.465  51.465
=============  =======  ========  =========  =======  ======  ===========

The cells of the combinational class include the decap and filler cells.
The clock pins' share of the registers' internal power was taken from the
Liberty: each internal power group of a register's ``CLK`` pin at 0.1 ns
input slew, weighted by the duty of its condition with the pins'
activities, times the pin's transition rate. It comes to 8.77 mW of the
15.50 mW. The 28 idle registers of the memory test on the free clock draw
0.124 mW in the sign-off and 0.121 mW by this estimate, so it holds where
the data do not move. The clock then draws 15.19 mW, 29.5% of the block:
6.42 mW in the tree and the gates and 8.77 mW in the registers' clock pins.

Power by unit
-------------

Registers, clock gates and macros keep the names of their units. The
24,769 combinational cells of synthesis and of the repair's rebuilt logic
(``_NNNNN_``, ``remapN``) have no unit in their names. Each takes the unit
that most of its loads belong to. A load that is itself such a cell, or a
repair buffer, counts with the unit found for it, so a cell goes with the
unit whose registers its output cone enters first. Every cell was placed
this way, so no cell was left unattributed and none needed the fallback
through its inputs. The following table gives the units in groups (mW).

============================================  =======  ======  =====
Unit                                          Cells    Total   Share
============================================  =======  ======  =====
SRAMs, five macros                            5        22.385  43.5%
strips' logic (T0 1.779, T1 1.163, L0 1.897,  6,682    7.148   13.9%
L1 1.199, L2 1.111)
lanes (lane 0 3.311, lane 1 3.090, gate)      15,792   6.405   12.4%
clock tree                                    923      6.276   12.2%
align and window                              1,892    3.051   5.9%
input                                         550      2.283   4.4%
repair buffers (setup 0.949, fanout 0.289,    6,289    1.532   3.0%
hold 0.137, port 0.135, other 0.022)
register file                                 2,159    1.173   2.3%
control, output, reset synchronizers          1,073    0.714   1.4%
memory test (``u_mbist`` and compare units)   1,422    0.292   0.6%
decap (leakage)                               115,710  0.089   0.2%
line store schedule                           95       0.084   0.2%
coefficient bank                              1,119    0.033   0.1%
tie cells                                     1,082    0.000   0.0%
============================================  =======  ======  =====

The clock gates are counted in their units. The strips' logic includes
the wrappers' test multiplexer and observation registers. T0 and L0 draw
more than the other strips because their live-line registers run on the
free clock.

Clock gates
-----------

The 55 clock gates clock 4,518 of the 5,960 registers. The clock net of
each gate was traced through the buffers in ``final.v``, and the duty of
its ``GATE`` pin was read from the activity. The following table groups
the gates of the same kind (mW).

=======================================  =====  =========  ==========  ===========  ===========
Clock gates                              Gates  Registers  GATE duty   Registers'   Clock pins
                                                                       power
=======================================  =====  =========  ==========  ===========  ===========
``u_lane_gate``                          1      948        0.534       3.865        1.772
``u_align.u_window_gate``                1      420        0.933       2.753        1.307
``u_capture_gate``, one a strip          5      280        1.000       1.555        0.935
``g_slot[*].u_gate_a/b``, 8 a strip      40     2,240      0.058       2.507        0.440
``u_coeff_bank.u_load_gate``             1      180        0.0003      0.020        0.000
``u_coeff_bank.u_copy_gate``             1      360        0           0.001        0.000
``u_compare.u_gate``, one a strip        5      35         0           0.011        0.000
``u_mbist.u_gate``                       1      55         0           0.003        0.000
free ``clk``                             none   943        1           5.247        3.251
free ``axi_clk``                         none   499        1           1.184        1.065
=======================================  =====  =========  ==========  ===========  ===========

The capture gates never close on the workload, though each macro reads in
46.7% of the cycles. Of the 1,442 registers on the free clocks, 948
change their output in fewer than one cycle in eight, and their clock pins
draw 2.74 mW. They are 462 in the register file (1.00 mW), 240 in the
live-line registers of T0 and L0 (0.79 mW), 90 in control (0.36 mW), 85 in
the input unit (0.30 mW) and 71 more in the other strips, the output, the
memory test status, the line store schedule, the resets and the
coefficient bank.

SRAM accesses
-------------

Every macro has an ``A_MEN`` duty of 0.6999, ``A_REN`` of 0.4666 and
``A_WEN`` of 0.2333. In the wrapper ``A_REN`` is ``A_MEN`` and not
``A_WEN``, and the duties give ``A_MEN`` = ``A_REN`` + ``A_WEN``, so no
macro is enabled in a cycle without a read or a write. The internal power
of ``A_CLK`` in ``macro0.lib`` depends on the three enables. The power
engine takes them as independent, as the following table shows for strip
L0, against the joint probabilities of the line store's schedule, which
makes a read or a write in a cycle, never both.

========================  =======  ========  ==========  ===========
Condition                 pJ       P engine  P schedule  pJ a cycle,
                                                         engine /
                                                         schedule
========================  =======  ========  ==========  ===========
MEN, REN, not WEN         91.83    0.2504    0.4666      22.99 /
                                                         42.85
MEN, WEN, not REN         110.92   0.0871    0.2333      9.66 / 25.88
MEN, WEN and REN          118.11   0.0762    0           9.00 / 0
MEN alone                 0        0.2862    0           0 / 0
not MEN (three cases)     0.4-2.1  0.1774    0           0.13 / 0
no enable (idle)          0        0.1227    0.3001      0 / 0
========================  =======  ========  ==========  ===========

Under the engine's model the five ``A_CLK`` pins draw 21.52 mW, which
with the other pins gives the 22.39 mW of the sign-off. Under the
schedule they draw 35.39 mW. The block's workload power would then be
65.3 mW, not 51.5 mW. With the memory test running (``make test-power``,
``A_MEN`` 1.0, ``A_REN`` and ``A_WEN`` 0.5 each), each macro draws
10.44 mW instead of 8.26 mW, and the block 64.7 mW instead of 53.8 mW. At
65.3 mW the block draws 0.529 nC a cycle, and ten times the switched
capacitance is 4.41 nF, more than the 3.99 nF placed (specification,
section 10.1). The sign-off's figures are those of its engine, and the
savings below are given under both models.

With d = 2 the window's leading rows are lines n-6 to n-2 and its
trailing rows n-4 to n. Each strip reads both of its lines in every group
of four cycles. L0's read of line n-1 feeds no window row and no write,
and it is half of L0's reads. Every other read feeds a window row or the
next strip's write, as the following table shows.

=====  ==========  ===============  ==========
Strip  Reads       Needed           Not needed
=====  ==========  ===============  ==========
T0     n-1, n-2    both             none
T1     n-3, n-4    both             none
L0     n-1, n-2    n-2              n-1
L1     n-3, n-4    both             none
L2     n-5, n-6    both             none
=====  ==========  ===============  ==========

Skipping that read saves 0.233 access cycles of a macro in every clock
cycle, 500 in a line of 2,144 cycles. That is 2.236 mW under the engine's
model and 2.206 mW under the schedule. With d = 1 the unused read would
be L2's of line n-6, and with d = 0 both of L2's reads, together with its
writes.

The workload is short. Of its 14 lines, the first 6 make no output line,
because the history count is below 4 + d. In those lines only the three
reads that feed a write (T0 and L0 of n-2, L1 of n-4) are needed, and
35.7% of the workload's reads are not. Skipping them as well would save
8.28 mW under the engine's model and 7.88 mW under the schedule. That
saving comes from the first six lines of a frame only, so it lowers the
figure of this workload but hardly that of a frame of thousands of lines,
and it is not counted towards the target below.

Cells of the layout
-------------------

The following table gives the placed cells by the step that made them.
Area is from the Liberty and power is in mW. The specification's row
``slew, capacitance and fanout repair`` (758) holds the fanout, slew and
capacitance buffers and the 64 cells of rebuilt logic.

===================================  ======  ========  ======
Class                                Cells   Area um2  Power
===================================  ======  ========  ======
logic and registers from synthesis   30,720  613,811   21.168
tie cells                            1,082   7,853     0.000
setup repair buffers (``rebuffer``)  3,454   23,816    0.949
hold buffers                         1,100   12,648    0.137
clock tree buffers                   923     23,847    6.276
scan-enable tree                     878     10,309    0.000
fanout, slew and capacitance repair  694     5,211     0.311
rebuilt logic (``remap``)            64      584       0.015
port buffers                         163     1,417     0.135
total                                39,078  699,496   28.991
===================================  ======  ========  ======

The 1,082 tie cells drive 1,083 pins, all but one of them a single pin,
and 1,080 of the pins are on the macros:
``A_BIST_BM`` 320, ``A_BIST_DIN`` 320 and ``A_BIST_ADDR`` 50 (tie-low),
``A_BM`` 320 (tie-high), ``A_DIN[63:56]`` 40 (tie-low), ``A_BIST_CLK``,
``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_REN`` and ``A_BIST_WEN`` 5 each
(tie-low), and ``A_DLY`` 5 (tie-high). The other three are a register's ``D``
pin and the inputs of two setup repair buffers, which buffer a constant. The repair at
placement made 1,080 of them (``Tie cells held too many pins or too much
wire``). Shared up to a fanout of 8 within each macro and polarity, 142
tie cells would do, which is 940 fewer.

Of the 923 clock tree buffers, 822 are ``sg13g2_buf_8`` and 97
``sg13g2_buf_16``. The 780 leaf buffers draw 4.64 mW. Their loads, taken
from the switching power of their output nets, are 0.036 pF at the
median and 0.222 pF at most, and at those loads their output transition
at the typical corner is 0.035 ns at the median and 0.072 ns at most.
The smallest buffer that keeps its transition within 0.08 ns at its load
is ``sg13g2_buf_4`` for 534 leaves and ``sg13g2_buf_2`` or smaller for
231. That would save 1.49 mW of internal power and 0.27 mW on the nets
that drive the leaves, 1.76 mW in all (2.39 mW with a limit of 0.15 ns).
Skew, latency and the slow corner were not estimated.

Setup repair buffers
--------------------

The specification, section 7.4, puts the 3,454 ``rebuffer`` cells down to
setup repair at placement. The names in the stage databases and the logs
show where they came from:

* The names first appear in ``3_1_global_place.odb`` (4,932 of them),
  where the timing-driven global placement ran ``repair_design``
  (``delta area: 32822.498 um^2 (+5.32%)``). Their number falls to 3,937
  after scan stitching, to 3,676 after the repair stage and to 3,477
  after detailed placement, and the clock repair leaves the 3,454 of the
  layout.
* The repair stage (``3_3_repair.log``) found no setup violation. Its
  worst slack was +1.436 ns before it made any change, and it inserted
  no buffer for timing. Its 563 buffers were for slew, capacitance and
  fanout.
* Detailed placement removed 794 buffers and inserted 340, while the
  worst slack went from +1.357 ns to +1.428 ns.

These buffers were therefore made by ``repair_design`` inside the
timing-driven placement, not by a setup repair. No slack before them can
be read: the placement log reports slack only after its repair (+1.403
ns at iteration 181). Whether each path would meet timing without its
buffers was not established, because that needs a timing run of the
netlist without them. Slack of +1.4 ns on the worst path and no setup
repair afterwards suggest that most would. The buffers are 2,172
``sg13g2_buf_1`` and 1,052 ``sg13g2_inv_1``, and 1,606 of them are
driven by another ``rebuffer``.

Static drop
-----------

Release 1.1's drop map is that of run 017, the release run of 1.1, whose
``report.json`` gives ``ir_drop_mv`` 1.248. The map of run 018 on the same
layout is identical to it.

The worst VDD drop fell from 1.248 mV to 0.789 mV with the same decap
because of where the current sits, not because of the grid. The grid did
not change: there are 789,697 resistors in 1.1 and 790,092 in 1.2, and
the same via stacks at x = 66 um. In 1.1 the worst node is at the west
edge (12 um, 408 um), on a rail that also holds a leaf clock buffer,
``clkbuf_leaf_18_clk_root7279`` (12.5 uW of the rail's 15.3 uW within 60
um). In 1.2 the clock tree put no leaf there. The same rail carries only
two input buffers (1.9 uW), and its drop is 0.056 mV. The worst node
moved to the clock root at the south pins (1,600 um, 15 um), 0.789 mV,
where 1.1 had 0.621 mV.

The macros' current is in the drop map. The solve takes each macro's
power from ``instances.tsv``: 4.43 to 4.52 mW on the workload, and 8.26 mW
with the memory test running. The following table gives the drop at the
node the map gives for each macro's supply pins.

==========  =====================  =====================
Macro pins  Workload               Memory test
==========  =====================  =====================
``VDD!``    0.170 to 0.186 mV      0.312 to 0.346 mV
VDDARRAY!   0.055 to 0.057 mV      0.101 to 0.106 mV
worst node  0.789 mV, clock root   0.789 mV, clock root
==========  =====================  =====================

The drop at the macros nearly doubles with their power, but it stays
below a half of the worst. The worst node is the clock root, whose
neighbourhood draws the same current in both runs (43.7 uW within 10 um),
so its figure does not move. Under the schedule's model the macros would
draw about 1.6 times the power of the solve on the workload, and their
pins would still stay far below the worst node.

Checks of the script
--------------------

The script stops with exit status 2 and a message naming the input when
that input is bad. The following cases were run on copies of the folder:

::

    == instances.tsv cut at 8,000,050 bytes
    power_breakdown: error: bad_trunc/power/instances.tsv: line 101039 is cut off
    (no line end): the file is truncated
    == instances.tsv cut at a line end (150,000 lines)
    power_breakdown: error: power/instances.tsv lacks 39083 instance(s) of
    layout/final.v, e.g. _26918_, _26919_, _26920_ (truncated or of another layout)
    == leakage_w column removed
    power_breakdown: error: bad_nocol/power/instances.tsv: header instance cell
    internal_w switching_w total_w is not instance cell internal_w switching_w
    leakage_w total_w, missing column(s) leakage_w
    == rebuffer1 renamed spare_inv1 in final.v and instances.tsv
    power_breakdown: error: 1 instance(s) fit no class, e.g. spare_inv1; extend
    the rules in scripts/power_breakdown.py rather than drop them

A combinational cell whose cone reaches no unit is reported as
unattributed, with a count. There were none in this layout.

Plan of fixes
-------------

The workload target is 46.3 mW, 5.17 mW below 51.47 mW, and the target
for placed cells is 37,000, 2,078 fewer than 39,078. The following table
lists the fixes, largest saving first, as the sign-off's engine would
measure them. The gating figures are upper bounds: they are the clock pin
power of the registers concerned, before the gates' own power and the
enable logic are taken off.

===  ===============================================  ========  ==========  =====
No.  Fix                                              Engine,   Schedule,   Cells
                                                      mW        mW
===  ===============================================  ========  ==========  =====
1    skip L0's read of line n-1 at d = 2 (the read    2.24      2.21        0
     that no window row and no write uses)
2    leaf clock buffers sized to their load           1.76      1.76        0
     (``sg13g2_buf_4`` and smaller, 0.08 ns)
3    clock gates for the free-clock groups that       <= 1.74   <= 1.74     +few
     rarely change: live lines of T0 and L0,
     control, input, memory test status
4    clock gate for the register file on              <= 1.00   <= 1.00     +few
     ``axi_clk``, opened by its writes
5    remove the ``rebuffer`` cells of the timing-     0.95      0.95        3,454
     driven placement, where timing holds
6    open the capture gates in the cycle after a      0.50      0.50        0
     read only
7    share the tie cells up to a fanout of 8          0.00      0.00        940
===  ===============================================  ========  ==========  =====

Fixes 1, 2, 5 and 6 give 5.44 mW, which reaches 46.0 mW without any new
clock gate. Fix 4 would add up to 1.00 mW to that. Fix 7 and about a third
of the ``rebuffer`` cells (1,138) reach 37,000 cells. All of them would
reach 34,684. Skipping the workload's window reads before the history is
full would lower its figure by a further 6.0 mW, but not that of a long
frame, so it is not counted here.

Not run or not checked
----------------------

* No fix was made or laid out. The savings are estimates from the
  sign-off's instance powers and the Liberty.
* The slack of the ``rebuffer`` paths without their buffers was not
  timed.
* The leaf buffer estimate covers neither skew nor the slow corner.
* The engine's independent enables understate the macros' power by
  13.9 mW on the workload and 10.9 mW with the memory test running. With
  the schedule's figures, the decap rule of section 10.1 asks for
  4.41 nF. This was not taken further.
