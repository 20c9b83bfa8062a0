.. ===========================================================================
.. release.rst  Release notes of Tallapoosa-SRE
.. ===========================================================================

=============================
Tallapoosa-SRE release notes
=============================

1 Release 1.4
=============

Release 1.4 of Tallapoosa-SRE is the ECO level ``tallapoosa_sre_eco1`` at
commit 89816f9, with its layout from commit d5e3cf9 (trial T35 of run 047,
signed off in run 048). It replaces the memory test of release 1.3 with a
word-oriented test, March C- on a solid background followed by six stripe
elements, which also finds the coupling faults between two bits of one
word (specification, section 11.2), and it mends two faults of the commit
path that release 1.3 carries: a register reset on the last edge of a
core reset could leave a commit request and lose the core reset's reload,
and a ``sol`` in the fifth cycle of a pair opened a new one (interface
document, section 5). The change was made as an ECO on the routed layout
of release 1.3, and every cell of that layout that the patch keeps stays
in its place (specification, section 13). The pins, the outline and the
pixel path are those of release 1.3. The level ``tallapoosa_sre`` rebuilds
release 1.3 and is the start of the ECO. The ECO level is not signed off:
its sign-off (run 048) passes 29 checks and leaves the goals on power and
placed cells open, and on its layout the project's congestion check of
the incremental global route fails. The kit's density rules fail on
TopMetal2 alone, the chip's layer, as on release 1.3. A second clone of
commit d5e3cf9 with an empty build folder rebuilt the ECO's final DEF byte
for byte (run 048); no ``make signoff`` from a clean checkout and no
release run were made on this layout.

1.1 Changes
-----------

The changes and their reasons are given in the following table.

================================  ==========================================================
Change                            Reason
================================  ==========================================================
word-oriented memory test, March  The test of release 1.3 did not find inversion or
C- on the solid background and    idempotent coupling between two bits of one word. Under
six stripe elements               the model of the specification, section 11.2.2, it found
                                  3,108 of the 30,800 coupling faults within a word, and
                                  the new test finds all of them.
ID reads 0x53524502               Software can tell which test the block runs.
BACKGROUND field in MBIST_FAIL    The first failure names the element in which it was
                                  read (interface document, section 6).
per-strip registers of the        Flat synthesis merges logic that is equal in every strip,
broadcast write and expected      and built one 56-bit pattern across the die on the first
words                             trial (specification, section 11.2.3).
lowest failing bit by a tree of   The expected word now takes part of the compare cycle,
pairs                             and a priority chain failed setup on the trial layout.
ECO on release 1.3's layout       The RTL is frozen, and an RTL change is made as an ECO
                                  with its own sign-off configuration (freeze record).
``make word-model``               It applies the sequence to every coupling fault of one
                                  word and fails on a missed fault.
``make power-schedule``           The sign-off's engine prices the SRAMs below the line
                                  store's schedule (integration notes, section 4.1).
``make check-start-digest``       The start of the ECO must be release 1.3's final DEF,
                                  byte for byte.
fault cases with the expected     ``make mbist-faults`` also runs on the ECO level's RTL
background                        and checks the BACKGROUND that each case records.
patch compared with the scan      Held at 0, they let the patch drop the macros' gating
enable and test mode free         while shifting, and the macros ran in 32% of the shift
                                  cycles (run 031).
hold delay chains ahead of the    The patch had swept release 1.3's hold delay cells, and
macro data pins kept              the repairs put 415 buffers back (run 031).
copies of clock gates and         New registers sit in clusters beside copies of their
buffers                           leaf's driver, so the tree above them is a replica of
                                  the leaf's own; new leaf buffers had made them 0.6 ns
                                  late (run 031).
repairs before routing mend hold  At the 0.07 ns margin the router padded endpoints that
misses only                       had no miss, with 199 hold buffers (run 031).
bench cases on held words         Started in test mode, the test compares the words that
                                  the capture registers hold, so the bench predicts a
                                  failure and reaches the compare trees (specification,
                                  section 12).
``make eco-equiv`` through the    The layout keeps release 1.3's gates where the patch
ECO's synthesis                   changed nothing, which the checker could not follow in
                                  one proof (tools README).
floorplan check of a routed       It judged a routed DEF's wires by their boxes and could
layout                            not trace chains through hold delay cells.
ports taken only where no         The patch had taken the ``scan_en`` port straight into
buffered net carries them; 20%    two new gates, and one new net missed its slew limit at
slew and load margins in the      the slow corner by 5% (run 032).
design repairs
clock copies sized to their       Copies with their originals' drive put the memory
originals' arrival, with a        test's registers up to 0.26 ns early, and the skew over
buffer in front where one stays   all registers at 0.336 ns (run 035).
early
decap before filler in the        The widest-first filler placement had put eight-site
refill, the start's leftover      filler cells where decap fitted, and the scan shift's
filler opened for decap           decap rule failed (run 035).
the clock tree's non-default      New wires beside the net of one compare gate doubled its
rule on start clock nets of       coupling, and its seven registers broke the clock slew
small slew margin                 limit (run 035).
``make eco-density``,             The kit's density rules and the router's own changes had
``make eco-route-diff``           not been run on an ECO layout.
a denser Metal2 fill on the ECO   The ECO's wires and cells left the Metal2 window at
layout                            (800, 400) at 24.94% with the main flow's fill, and the
                                  kit's rule M2Fil.h failed (runs 036 and 039).
``make eco-power-diff``           It splits the ECO's workload power into removed, added and
                                  kept cells, each by role, for the goal's cause.
words from shared terms           Each strip built each bit of its two 56-bit words from the
                                  register bits, with its own inverters and fanout trees;
                                  8 low and 7 high terms a word, each of at most 8 loads,
                                  took the patch from 1,408 to 989 net cells (run 043).
compare tree's leaves gated by    Parts of the trees then stand still on the pixel path's
``check``                         reads (run 043).
full start nets pass loads on     The patch had hung up to 102 loads on one start net and
                                  one load too many on a scan enable buffer, which the
                                  repairs leave alone (run 043).
bench cases on bits 5 of macro 1  Two mutants of the trees' gate, each on one leaf, survived
and 46 of macro 4                 a draw (runs 043 and 044).
no reset makes a commit request   A register reset on the last edge of the core's
                                  synchronous reset left the two commit toggles unequal,
                                  and the disabled core copied the reset shadow sets
                                  (run 047).
the reload of a core reset ends   Any copy had ended it, so whole output lines were
only at a line start              filtered with the wrong kernel after some resets, and a
                                  COMMIT just after a core reset ended it too (run 047).
a pair opens only at pair age 0   A ``sol`` in the fifth cycle made a line start, which
                                  copied a pending commit and sampled the register file
                                  (run 047).
bench cases of the commit path    Both resets at their shortest in eight phases, a COMMIT
                                  on and just after the core reset's last edge, a
                                  fifth-cycle ``sol`` with a pending COMMIT, and ENABLE set
                                  in the join window of an ignored pair. Four of the eight
                                  phases and both cases of each fault fail on the
                                  unmended RTL (run 047).
``make eco-sim``                  The sign-off runs the bench in two states, which cannot
                                  show a commit handshake left unknown (run 047).
second job of ``make eco-equiv``  Register by register, the checker left 20 scan
with the registers free           observation registers unpaired on trial T33 (tools
                                  README).
================================  ==========================================================

1.2 Before and after
--------------------

The figures of the two releases are given in the following table, release
1.3 from runs 025 and 026 and release 1.4 from run 048 and the power,
density and project checks on its layout. The power
with the SRAMs at their schedule comes from ``make power-schedule`` on the
same layouts. Power is that of the workload ``+test=workload +seed=1`` at
the typical corner unless the row names another case.

==========================================  ==================  ===================
Figure                                      1.3                 1.4
==========================================  ==================  ===================
cells added (patch, copies, repairs)        n/a                 3,964
of them, registers                          n/a                 63
cells removed by the patch                  n/a                 2,215
cells of release 1.3 moved or resized       n/a                 0
nets routed again (sign-off's count)        n/a                 8,398
start nets changed by the router alone (3)  n/a                 871
placed cells (no filler, decap or fill)     36,451              38,200 (open)
hold buffers                                963                 998
setup slack, func, slow                     +1.422 ns           +1.216 ns
setup slack, shift, slow (5)                +28.764 ns          +27.669 ns
hold slack, func and shift, fast            +0.111 ns           +0.123 ns
hold slack, func, slow                      +0.333 ns           +0.361 ns
setup slack, func, slow, with fill (1)      +1.346 ns           +0.948 ns
hold slack, fast, with fill (1)             +0.111 ns           +0.110 ns
memory test length                          20,484 cycles,      108,548 cycles,
                                            198.9 us            1.054 ms
fault classes between words                 those of March C-   those of March C-
coupling faults within a word found         3,108 of 30,800     30,800 of 30,800
by the model
workload power, sign-off engine             43.99 mW            44.94 mW (open)
workload power, SRAMs at their schedule     57.90 mW            58.84 mW
memory test power, sign-off engine          50.04 mW            58.08 mW
memory test power, SRAMs at their schedule  60.93 mW            68.98 mW
scan shift charge a cycle (2)               0.518 nC            0.557 nC
static drop, VDD, workload                  0.074%              0.071%
static drop, VDD, memory test               0.073%              0.071%
static drop, VDD, scan shift (2)            0.168%              0.172%
Metal2 to Metal4 gcells over 90%            0.004%              0.0135% (open)
global routing overflow                     0                   151 tracks (open)
decap                                       4.69 nF             4.69 nF
decap asked by the scan shift               4.32 nF             4.64 nF
clock skew, project's check, slow           0.257 ns            0.263 ns
lowest Metal2 window with fill (4)          25.67%              25.25%
==========================================  ==================  ===================

(1) From the flow's extraction with the fill (``make check-fill-timing``),
and (2) from the scan shift run at the typical corner (``make
shift-power``), whose drop is the router's solver, fed at the same pins.
(3) From ``make eco-route-diff``, which leaves out the nets that the ECO
gave to the router. (4) From ``make check-fill`` on each GDS, the window
of 800 um at (800, 400), for which the kit asks at least 25%. (5) The
mode's least slack, which is the recovery to a reset pin in both releases.

The goals of release 1.4 are 44.43 mW of workload power on the engine's
figure, no moved cell of release 1.3 and 37,751 placed cells
(specification, section 13.3). The decap must still meet the rule of the
specification, section 10.1, which the scan shift set at 4.32 nF in
release 1.3 and sets at 4.64 nF on the ECO layout.

1.3 Known weaknesses
--------------------

The following weaknesses are known at release 1.4, each with its reason.

* The test takes 1.054 ms, more than 50 line periods, and the pixel path
  is held and loses its history while it runs.
* The model covers unlinked coupling between two bits of one word. Linked
  faults, coupling among three or more bits of a word, data retention and
  read disturbance are not modelled, and bits [63:56] are not tested. The
  coverage of all 30,800 faults rests on the model of one word. The fault
  runs of ``make mbist-faults`` inject 180 of them into the RTL, and
  none is injected into the netlist.
* The power engine prices the SRAMs below the line store's schedule, and
  the power goal is judged on its figure. The chip should budget the
  figure at the schedule (integration notes, section 4.1).
* The scan shift's decap rule passes with little room: 4.69 nF placed
  against 4.64 nF asked (10.1 times the switched capacitance), after the
  refill was made to put decap first and the start's leftover filler was
  opened for decap. The shift's charge moves with the patch: on trial T33
  the rule failed, 4.83 nF asked (run 047).
* The clock copies are sized by the placement's wire estimate, which on
  one trial put their registers 0.10 to 0.13 ns later on the routed wires
  than estimated (run 035, T16). The skew over all registers is 0.263 ns
  against the project's 0.29 ns, 27 ps of room, and the worst clock slew
  145.42 ps against 150 ps. The net of one clock gate copy is split by a
  buffer after routing, so its four registers take the clock one buffer
  later than the copy's sizing had set (run 047).
* Seven start clock nets take the clock tree's non-default rule and are
  routed again, so their wires differ from release 1.3's, and the router
  changed the wires of 871 further start nets on its own (``make
  eco-route-diff``).
* The compare units of strips L1 and L2 crowd one window, so the
  incremental global route overflows there by 151 tracks, although
  detailed routing closes. Measured the same way, release 1.3's routed rows with no edit
  have no overflow but 16 crowded gcells (0.0108%, against the bar of
  0.010%) below the pin edge of the northern macros (``make
  eco-congestion-start``, run 040).
* The Metal2 window of 800 um at (800, 400) holds 25.25% with its fill
  against the kit's 25%, 0.25 points of room, after the ECO added Metal2
  squares on eight more grids; with the main flow's fill alone it held
  24.94% on an earlier ECO layout (run 036).
* The ECO's patch compares functions by random words, with equal structure
  required for rare values inside the changed units. Only the sign-off's
  and the equivalence checker's proofs show the patch right. The checker
  proves the patched RTL against the ECO's synthesis and that synthesis
  against the layout, with copies of clock gates taken to power up alike,
  since no single proof of the RTL against the layout ended.
* The bench's cases on held words change ``test_mode`` while the clocks
  run, which the interface document calls static, and assume the order of
  samples in a word. Nine single-bit cases reach nine of the 280 leaves of
  the compare trees, so mutants of other leaves, such as a leaf's gate by
  ``check`` stuck at 0, may survive later draws.
* Synthesis runs flat, so a small change of the patched RTL moves cells
  all over the patch (runs 043 and 047). The trees' gate by ``check``
  stands on 84 gates, not on each leaf. The least recovery slack in the
  functional mode fell from +3.364 ns in release 1.3 to +2.760 ns, to a
  reset pin of a u_trail1 word register.
* Where a register reset overlaps a core reset, the commit toggles differ
  for one cycle between the register reset's edge that sets the request to
  0 and the core's next edge, which is in its reset or the first edge
  after it; the core makes no copy then and the readies are low. A COMMIT
  taking effect on the core reset's last edge is taken into its reload.
* The reason of the ``pair_open`` survivors of the mutant check, which the
  fifth-cycle mend left with little to decide, was read from the RTL and
  is not proved.
* The reasons of the mutant table in the specification, section 12, were
  given for the RTL of release 1.3, and its row for the compare units' bit
  number names the priority chain that the ECO replaces.
* The weaknesses of release 1.3 stand: the scan observation shown only in
  RTL, timing with the fill from the flow's extraction, the IR explanation
  of release 1.1, the RTL check's random compare points, the reset
  sweep's single start, F6, TopMetal2 density and the commit handshake in
  four states.

1.4 Not run
-----------

The following items were not checked for release 1.4.

* ``make signoff`` from a clean checkout and ``signoff run --release`` on
  the layout of run 048; they last ran on commit 3e63d8c, with the layout
  of run 044 (runs 045 and 046). A second clone rebuilt the ECO's final
  DEF byte for byte (run 048).
* The mutant draws of seeds 2 and 3 ran on the RTL and bench of commit
  153bb0c, which the layout's commit d5e3cf9 keeps (run 047).
* Dynamic supply droop, the drop with the chip's grid, scan fault coverage
  and ATPG patterns, as in release 1.3.

2 Release 1.3
=============

Release 1.3 of Tallapoosa-SRE is commit c4986a8. It recovers power and
cells at the frozen outline, with the function, the pins and the outline
of release 1.2, and adds the scan chain view for the chip's pattern
generation and the power of the scan shift. The testbench was locked for
this release. The workload draws 43.99 mW against the target of 46.3 mW
(release 1.2: 51.47 mW), and the layout places 36,451 cells against the
target of 37,000 (39,078). The complete sign-off with ``--record`` of the
layout passed in run 025, and the clean checkouts of the release commit
passed ``make signoff`` and the sign-off's release bars in runs 026 and
027.

2.1 Changes
-----------

The changes and their reasons are given in the following table. The power
analysis of release 1.2's layout (run 023) gave the reasons, and trial
layouts judged each change before it was taken (run 024).

================================  ==========================================================
Change                            Reason
================================  ==========================================================
SRAM reads skipped where no       At the workload's delay of 2, L0's read of line n-1 fed
window row or cascade write       nothing; the SRAMs drew 22.4 mW (specification, section
takes the line                    7.3).
read-capture gates open only      The gates never closed, and the 280 registers' clock pins
after a read                      drew 0.94 mW.
clock gate for the shadow         360 registers were clocked in every ``axi_clk`` cycle for
coefficient sets                  a write a few times a frame.
macros idle while ``scan_en`` is  The shift's charge per cycle set the decap rule beyond
high                              the row space (design review, P5).
clock gates inferred by           333 register bits with a load enable kept hold
synthesis                         multiplexers; 1,774 fewer cells after synthesis.
clock tree leaves sized to their  780 leaves of ``sg13g2_buf_8`` drew 4.6 mW.
load
tie cells shared by up to eight   1,080 tie cells drove one SRAM pin each.
SRAM pins within 39.4 um
decap of 4.7 nF                   The rule of section 10.1, re-derived from the largest
                                  charge per cycle of workload, memory test and shift.
goals on ``power_mw`` and         The release's targets, judged by the sign-off.
``placed_cells``
scan chain view                   ``make views`` writes the chains for the chip's pattern
                                  generation, and the scan shift check compares its own
                                  trace with them (integration notes, section 5.2).
``make shift-power``              The sign-off cannot measure the shift (design review,
                                  P5).
``make read-use``                 It catches the one new survivor of the mutant check,
                                  which only costs power.
================================  ==========================================================

2.2 Before and after
--------------------

The figures of the two releases are given in the following tables, from
run 021 (1.2) and run 025 (1.3), on the workload ``+test=workload
+seed=1`` at the typical corner. Power by class:

==========================  ============  ============
Power (mW)                  1.2           1.3
==========================  ============  ============
clock tree and gates        6.42          3.79
registers                   17.15         14.93
combinational               5.51          5.23
SRAMs                       22.39         20.04
internal                    43.19         36.70
switching                   8.17          7.18
leakage                     0.10          0.12
total                       51.47         43.99
==========================  ============  ============

Power by unit, with the combinational cells taken to the unit whose
registers their outputs reach (``scripts/power_breakdown.py``):

==========================  ============  ============
Power by unit (mW)          1.2           1.3
==========================  ============  ============
SRAMs                       22.39         20.04
strips' logic               7.15          6.08
lanes                       6.41          6.37
clock tree                  6.28          3.38
align and window            3.05          2.99
input                       2.28          2.25
repair buffers              1.53          1.35
register file               1.17          0.37
control and output          0.71          0.68
memory test                 0.29          0.27
others                      0.21          0.21
==========================  ============  ============

Cells, timing and layout:

========================================  ============  ============
Figure                                    1.2           1.3
========================================  ============  ============
cells after synthesis                     32,558        30,585
registers                                 5,960         5,965
placed cells (no filler, decap or fill)   39,078        36,451
of them, tie cells                        1,082         262
of them, placement's buffers              3,454         3,174
of them, hold buffers                     1,100         963
of them, clock tree buffers               923           945
setup slack, func, slow                   +1.386 ns     +1.422 ns
setup slack, shift, slow                  +28.581 ns    +28.764 ns
hold slack, func and shift, fast          +0.089 ns     +0.111 ns
hold slack, func, slow                    +0.339 ns     +0.333 ns
setup slack, func, slow, with fill        +1.361 ns     +1.346 ns
hold slack, fast, with fill               +0.090 ns     +0.111 ns
static drop, VDD, workload                0.066%        0.074%
static drop, VDD, memory test             0.066%        0.073%
static drop, VDD, scan shift              not run       0.168% (1)
power with the memory test running        53.77 mW      50.04 mW
power of the scan shift                   19.10 mW (2)  15.55 mW
Metal2 to Metal4 gcells over 90%          0.010%        0.004%
global routing overflow                   0             0
decap                                     3.99 nF       4.69 nF
Activ over the die                        35.38%        36.07%
clock latency, slow                       1.313 ns      1.512 ns
clock skew, sign-off                      0.153 ns      0.203 ns
========================================  ============  ============

(1) The router's solver, fed at the same pins; the sign-off cannot run
the shift. (2) The target's first run, on release 1.2's layout, before the
macros were held idle in shift.

The hold slack is met as the specification states it, with run 008's
repair margin of 0.07 ns, at both corners with and without the fill. The
hold buffers count in the placed cells. The clock leaves of
``sg13g2_buf_2`` add about 0.2 ns to the latency at the slow corner, so
the chip must balance its tree to the arrivals of run 025 (integration
notes, section 3). The pins and their shapes are those of release 1.1.

2.3 Known weaknesses
--------------------

The following weaknesses are known at release 1.3, each with its reason.

* The power engine takes an SRAM's enables as independent, so it prices
  the macros below the line store's schedule: by 13.9 mW on the workload
  and 10.9 mW with the memory test running. The sign-off's figure is the
  engine's, and the power target is judged on it. The decap rule takes
  the larger figures (specification, section 10.1).
* The workload's first six lines make no output line, and their window
  reads feed nothing. Skipping them would lower the workload's figure by
  about 6 mW but hardly a long frame's, so it was not done.
* The mutant check's default draw catches 17 of 20 control mutants, one
  fewer than in release 1.2. The new survivor only adds a read that no
  row uses, and ``make read-use`` catches it, outside the locked bench.
* Coverage of branches fell from 99.41% to 99.11%: the new shadow gate
  leaves the ``else`` of a shadow write's byte lane, which the bench never
  writes alone, unreached.
* The shift's drop comes from the router's solver, and its activity from a
  simulation without cell delays, so glitches are not counted.
* The weaknesses of release 1.2 stand: the memory test's fault classes,
  the scan observation shown only in RTL, timing with the fill from the
  flow's extraction, the IR explanation of release 1.1, the RTL check's
  random compare points, the reset sweep's single start, F6, TopMetal2
  density and the commit handshake in four states.

2.4 Not run
-----------

The following items were not checked for release 1.3.

* Power recovery after routing. At global route it saved 0.03 mW and was
  taken back (run 024).
* Dynamic supply droop, the drop with the chip's grid, scan fault coverage
  and ATPG patterns, as in release 1.2.
* The extra rules of the kit's DRC deck, which the sign-off leaves out at
  this size.

3 Release 1.2
=============

Release 1.2 of Tallapoosa-SRE is commit 4b46eed. It adds a memory
built-in self-test of the five SRAMs, started and read over the register
port, and a test-mode path that makes the macro inputs observable to scan
and the capture registers known. The RTL was reopened for it (freeze
record), and the block was laid out again from synthesis at the frozen
outline, with the pins of release 1.1. A clean checkout of the release
commit gave SIGNOFF PASS from ``make signoff`` (run 021), with the
project's own checks passing on the same layout, and a second clean
checkout passed the sign-off's release bars (run 022). The figures of
``runs/signoff.csv`` were renewed in run 020 on the layout of run 019,
which the clean checkouts rebuilt byte for byte. The kit's density rules
leave only TopMetal2's, as in release 1.1.

3.1 Changes
-----------

The changes and their reasons are given in the following table.

================================  ==========================================================
Change                            Reason
================================  ==========================================================
March C- memory test of all five  The SRAMs had no test access, so the chip could not
SRAMs at once, on the solid and   screen them (specification, section 11.2; interface
the alternating background,       document, section 6).
20,484 cycles, with two new
registers, MBIST and MBIST_FAIL
test multiplexer ahead of each    A test through the BIST port, or behind the strip's
macro's functional port, and      address logic, leaves that logic untested, and scan could
observation registers and held    not see it behind the macros (specification, section
capture registers in test mode    11.3; design review, M1).
pins placed from a table of       The chip's floorplan holds the pins of release 1.1. The
release 1.1's abstract, and       new netlist had moved them. ``make check-pins`` compares
compared with it                  the abstract with the table.
``+test=mbist`` and mid-test      Every case of the interface document, section 6, and the
resets in the reset sweep;        reset of the test's status (design review, M2, M3).
framing runs merged into one
fault injection into a model of   The bench's kit model has no fault. ``make mbist-faults``
the SRAM                          runs 293 cases, 280 of them one stuck bit each.
proofs of three argued mutants    The arguments rested on a proof that was not kept
                                  (``make proof-mutants``).
power and drop with the test      The test accesses every macro in every cycle (design
running                           review, M4; ``make test-power``).
================================  ==========================================================

3.2 Cost
--------

The cost of the changes is given in the following table, from the layout
of each release on the same outline.

========================================  ============  ============
Figure                                    1.1           1.2
========================================  ============  ============
standard cells after synthesis            28,668        32,558
registers                                 5,832         5,971
standard-cell area after synthesis        502,729 um2   540,740 um2
starting utilization of the core          46.00%        46.96%
placed cells (no filler, decap or fill)   35,187        39,078
hold buffers                              1,050         1,100
workload power, test idle                 50.76 mW      51.47 mW
power with the memory test running        n/a           53.77 mW
static drop, VDD, workload                0.104%        0.066%
setup slack, func, slow, sign-off         +1.295 ns     +1.386 ns
hold slack, fast, sign-off                +0.108 ns     +0.089 ns
setup slack, func, slow, with fill        +1.232 ns     +1.361 ns
hold slack, fast, with fill               +0.102 ns     +0.090 ns
========================================  ============  ============

The 1.1 figures are from runs 013 and 016 and the 1.2 figures from run
019. The test logic's own worst slack, with the fill, is +1.872 ns setup
at the slow corner and +0.116 ns hold at the fast corner. The memory test
and the observation add about 2,400 cells of logic. The rest of the rise
in cells comes from synthesis and repair, which sized the lanes differently
for the new netlist.

The abstract's pins are unchanged. Its antenna data were regenerated: the
same 88 inputs carry gate area and the same 80 outputs diffusion area, and
the figures changed on 128 pins, 40 of them in gate area. The clock
arrivals that the chip must balance to changed, as the integration notes,
section 3, give (clk 1.274 ns slow and 0.555 ns fast, ``axi_clk`` 1.309
ns and 0.540 ns). The unread inputs are the same 29.

3.3 Known weaknesses
--------------------

The following weaknesses are known at release 1.2, each with its reason.

* Surviving mutants. The default draw catches 27 of 30 and 18 of 20, the
  draw of seed 2 28 and 19, and that of seed 3 29 and 19. Each survivor
  has its reason, proof or catching check in the specification, section
  12. Two mutants of the compare units' bit number can only be caught by
  ``make mbist-faults``, since no bench run can make a macro fail. The
  copy gate's clock still has an argument and no test.
* The memory test. It does not find inversion or idempotent coupling
  between two bits of one word, data retention faults or read disturbance.
  An address that reaches no word is found only where a read of it
  returns a value other than the last one read (for the model of
  ``make mbist-faults`` it returns 0). Bits [63:56] are not tested, as
  they are never read.
* The scan observation rests on an RTL run that captures in test mode and
  reads the registers by name. No patterns were generated.
* Timing with the fill rests on the flow's extraction, as in release 1.1.
* The drop rise of release 1.1 is explained by the solver's model of the
  rails under the decap cells. A second solver was not run.
* The RTL check's random compare points, the reset sweep's single random
  start, the ready bound after a core reset (F6), the TopMetal2 density and
  the commit handshake in four states stand as in release 1.1.
* Size. The layout places 39,078 cells, 22% over the planned 32,000.

3.4 Not run
-----------

The following items were not checked for release 1.2.

* Dynamic supply droop, the drop with the chip's grid, glitch power, scan
  fault coverage and the typical corner, as in release 1.1.
* The memory test on the final netlist with injected faults. The faults
  were injected on the RTL; the sign-off's netlist runs include
  ``+test=mbist`` on fault-free macros.
* The leakage of the decap at the slow and fast corners.
* The extra rules of the kit's DRC deck, which the sign-off leaves out at a
  release of over 10,000 cells. They passed in runs 019 to 021.

4 Release 1.1
=============

Release 1.1 of Tallapoosa-SRE is commit 8322449. A clean checkout of it
gave SIGNOFF PASS from ``make signoff`` (run 016), with the project's own
checks passing on the same layout, and then passed the sign-off's release
bars (run 017). It keeps the RTL, the outline and the
constraints of release 1.0 and changes the rows, the metal fill and the
testbench. The release is known by its commit alone, since a git tag does
not reach the landed repository.

4.1 Changes
-----------

The changes and their reasons are given in the following table.

================================  ==========================================================
Change                            Reason
================================  ==========================================================
decap cells in the rows, 3.99 nF  The rows held plain filler only. The decap holds the
in 115,535 cells, placed before   droop of one cycle's charge to a tenth of the supply and
detailed routing                  brings Activ over the die from 30.51% to 35.26%, within
                                  the kit's window (specification, section 10.1).
metal fill placed in the          The fill was added to a copy of the GDS, so the timing
database, so that the final DEF,  and the views never saw it. The final DEF and the GDS
the GDS and the flow's            now hold the same fill, and the flow's extraction takes
parasitics hold it                it as floating metal.
timing with the fill checked by   Sign-off's extraction leaves the DEF's fill shapes out,
the flow's extraction, in both    as ``make fill-probe`` shows (run 013), so
modes at both corners             ``make check-fill-timing`` stands in for it.
test-mode reset checks in the     The mutant that takes ``test_mode`` out of the register
bypass run                        reset's bypass survived; it is now caught.
random AXI payloads while each    A legal master may drive any value while its valid is
valid is low                      low. The bench now does, in every run.
memory test in the integration    The SRAMs' test access and their behaviour in scan were
notes                             not stated (integration notes, section 5.1).
================================  ==========================================================

4.2 Cost
--------

The cost of the changes is given in the following table, from the
sign-off runs of each release on the same outline.

========================================  ============  ============
Figure                                    1.0           1.1
========================================  ============  ============
placed cells (no filler, decap or fill)   35,193        35,187
decap cells                               0             115,535
workload power, typical corner            50.52 mW      50.76 mW
leakage, typical corner                   0.013 mW      0.101 mW
setup slack, func, slow, sign-off         +1.295 ns     +1.295 ns
setup slack, func, slow, with fill        not measured  +1.232 ns
hold slack, fast, sign-off                +0.108 ns     +0.108 ns
hold slack, fast, with fill               not measured  +0.102 ns
Activ over the die                        30.51%        35.26%
========================================  ============  ============

The figures of 1.0 are from run 011 and those of 1.1 from run 016, but
for the slack with fill, which the flow's extraction gives (run 013, again
in run 016's own checks). The decap's leakage is 0.089 mW of the 0.101 mW.
The rest of the added power comes from the bench's workload run, whose AXI
master now drives random payloads while its valids are low. The sign-off's
power rests on its own parasitics, without the fill. The fill adds 5.3% to
the nets' total capacitance in the flow's extraction, so the switching
part of the power, 7.84 mW, would rise by at most about 0.4 mW.

4.3 Known weaknesses
--------------------

The following weaknesses are known at release 1.1, each with its reason.

* Surviving mutants. Nine different mutants survive the default draw and
  the draws of seeds 2 and 3, with 28 of 30 and 18 of 20 caught in the
  default draw. None of them can be shown by a legal input sequence at the
  ports, for the reasons given in the specification, section 12: the
  inverted clock of the coefficient copy gate, the pair age past the SKEW
  check, the AXI address and data registers loaded one edge early, four
  registers that are rewritten before they are read after every legal
  reset, and a preset of sample 1 that rewrites the same value. The
  copy gate has no test that kills it, because the active sets are read
  only cycles after every copy.
* Timing with the fill rests on the flow's extraction, which takes the
  fill as floating metal. Sign-off's extraction leaves the fill out, so
  the signed-off slack is that of the layout without fill. The flow's
  model of floating fill was not compared with a field solver.
* The RTL check's random compare points. 520 of the 18,965 compare points
  of the sign-off's RTL check, the products of the lanes' multipliers, rest
  on 20,000 random cycles and not on a proof. The equivalence check of the
  synthesized and the placed netlist against the RTL is a full proof.
* Reset sweep. Each run of ``+test=reset_sweep`` draws one random start
  state, and the sweep moves the assertion of each reset, not its release.
* Ready bound after a core reset. The readies fall up to 5 ``clk`` cycles
  after ``rst_n`` is asserted (design review, F6).
* Memory test. The SRAMs' BIST port is tied off inside the block, the scan
  chains stop at the macros, and no memory test was written or run
  (integration notes, section 5.1).
* TopMetal2 density. TopMetal2 holds nothing of the block and belongs to
  the chip, so the kit's global TopMetal2 density rule fails on the block
  alone, which was the only marker of ``make density`` (run 015).
* Commit handshake in four states. Without a random start, a four-state
  simulation in which the core reset ends before the register reset begins
  leaves the commit toggles unknown; the reset-state check applies both
  resets together.

4.4 Not run
-----------

The following items were not checked for release 1.1.

* Dynamic supply droop. The decap was sized by a charge rule, and no
  dynamic IR analysis was run.
* IR drop with the chip's grid. The static drop is computed with the
  block fed at each TopMetal1 pin.
* Glitch power. Power comes from a simulation without cell delays.
* Scan fault coverage and memory test. No fault simulation, pattern
  generation or memory test was run.
* Typical corner. The typical Liberty view and SPEF are estimates and are
  not signed off.
* The extra rules of the kit's DRC deck, which the sign-off leaves out at a
  release of over 10,000 cells. They passed in runs 014, 016 and 018.

5 Release 1.0
=============

Release 1.0 of Tallapoosa-SRE is commit 5edb49c.
It is the flat IHP SG13G2 hard macro described in the Tallapoosa-SRE
specification, built with ``COEFF_SETS`` = 4 at the frozen outline of
2,539.68 x 1,595.16 um. A clean checkout of that commit gave SIGNOFF PASS
from ``make signoff`` (run 011), with the project's own checks passing on
the same layout, and then passed the sign-off's release bars (run 012).
Both runs are recorded in the runs table.

5.1 Contents
------------

The release holds the sources and scripts from which every view is
rebuilt. No netlist, database, GDS, SPEF or log is committed.

==========================  ==================================================
Part                        Content
==========================  ==================================================
RTL                         13 SystemVerilog modules under ``rtl/``, with the
                            kit's 1024x64 SRAM in a wrapper
reference model             ``model/sre_model.py`` and its golden cases
testbench                   self-checking top-level bench with 12 runs,
                            among them the sustained workload and the reset
                            sweep between the clocks
constraints                 functional mode at 103 MHz and scan shift mode
                            at 25 MHz, with the port budgets of the
                            specification
layout flow                 synthesis and 15 layout stages, each saving its
                            database, with the floorplan, congestion, scan,
                            reset-state and clock checks of the project
hand-off views              built by ``make views`` as the README
                            lists them
documents                   specification, interface document, integration
                            notes, design review, freeze record and these
                            notes; the runs table and its records
==========================  ==================================================

5.2 Known weaknesses
--------------------

The following weaknesses were known at release 1.0, each with its reason.

* Surviving mutants. Two of 30 mutants, and two of the 20 control
  mutants, survive each draw of the sign-off's mutant check. Over the draws
  made, ten different mutants survived: registers that are rewritten before
  they are read after every legal reset (``word_b`` of a strip slot,
  ``write_request``, ``lead_arrived``), AXI address and data registers
  loaded one edge early, which only a master that breaks the protocol
  could show, a pair age that counts on past the SKEW check, the inverted
  clock of the coefficient copy gate, the ``test_mode`` bypass of the
  register reset, and a preset of sample 1 that rewrites the same value.
* The RTL check's random compare points. 520 of the 18,965 compare points
  of the sign-off's RTL check, the products of the lanes' multipliers, rest
  on 20,000 random cycles and not on a proof. The equivalence check of the
  synthesized and the placed netlist against the RTL is a full proof.
* Reset sweep. Each run of ``+test=reset_sweep`` draws one random start
  state, and the sweep moves the assertion of each reset, not its release.
  A copy made while the core is disabled and overwritten by a core reset's
  reload cannot be seen at the ports.
* Ready bound after a core reset. The readies fall up to 5 ``clk`` cycles
  after ``rst_n`` is asserted, as the interface document now gives it; a
  transfer accepted in that time completes (design review, F6).
* Density. The kit's density rules on the filled GDS (run 010) fail on
  Activ, 30.5% over the die against 35% to 55% and 22.0% in the
  north-east window against 25%, and on TopMetal2 at 0%. No Activ can be
  drawn over the block's cells, and TopMetal2 belongs to the chip, so the
  chip's fill must bring both into range. Metal1 to TopMetal1 are within
  the window, Metal2 at the die's centre with 25.3% against 25%. The views'
  parasitics leave the fill out.
* Commit handshake in four states. Without a random start, a four-state
  simulation in which the core reset ends before the register reset begins
  leaves the commit toggles unknown; the reset-state check applies both
  resets together.

5.3 Not run
-----------

The following items were not checked for release 1.0.

* IR drop with the chip's grid. The static drop is computed with the
  block fed at each TopMetal1 pin.
* Glitch power. Power comes from a simulation without cell delays.
* Scan fault coverage. The chains are flushed by the scan shift check, but
  no fault simulation or pattern generation was run.
* Typical corner. The typical Liberty view and SPEF are estimates written
  for integration and are not signed off; sign-off times the slow and fast
  corners, and reports the typical one only as a figure.
* The extra rules of the kit's DRC deck, which the sign-off leaves out at a
  release of over 10,000 cells. They passed in runs 009 and 011.
