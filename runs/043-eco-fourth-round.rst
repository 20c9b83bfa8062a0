.. ===========================================================================
.. 043-eco-fourth-round.rst  Fourth round on the ECO's power, cells and congestion
.. ===========================================================================

043 Fourth round on the ECO's power, cells and congestion
=========================================================

Run 043 is a fourth attempt on the goals on workload power and placed
cells and on the congestion of the incremental global route, which had
stayed open after three attempts each (runs 031 and 035). It holds trials
T25 to T29, T25 to T28 on copies of the build of commit 57da247 (run 041)
and T29 on that of run 045. Each trial
rebuilt the ECO's synthesis, patch and layout (``make eco-patch`` and
``make eco-layout``, 8 threads, 3 to 5 minutes a layout) and was judged by
the sign-off's power, slack and electrical checks alone (``signoff run
--only power,slack,electrical``, with a folder of its own). T28, the layout
of commit 41c7003, was then finished and signed off in run 044.

Cause
-----

Run 041's split of the ECO's workload power (``make eco-power-diff``) and
the patch report of T22 pointed at the patch itself: 3,430 cells added and
2,022 removed, 1,408 net against the plan's 650 to 1,100, with 780 XNOR
gates. A look at the new synthesis's cone of one macro data pin (u_lead0,
``A_DIN[13]``) showed why. The strip's write word and the compare unit's
expected word were written as ``value ^ (|(stripe & i))`` for each bit
``i``, and synthesis built each bit anew from the four register bits, with
its own inverters, in trees of inverters of fanout 8 on every register
bit. The repairs then added 63 fanout, 199 slew and 34 load buffers on top
(T22).

Changes
-------

* The words from shared terms (commit aae2a0c). At most one stripe is
  selected at a time, so the stripes of index bits [2:0] and those of index
  bits [5:3] never both set a bit. Bit ``i`` of each word is now the low
  term of ``i[2:0]``, which carries the value, exclusive-or the high term
  of ``i[5:3]``: 8 low and 7 high terms a word, each read by at most 8 bits.
  The terms, and the strip's write word, are kept as nets through
  synthesis (``keep``).
* The compare tree's leaves take a mismatch only while ``check`` is high
  (commit aae2a0c), so that parts of the tree stand still on the pixel
  path's reads. The controller reads the lowest failing bit only with a
  failure, so the registers' content is the same wherever it is read.
  Synthesis did not keep the gate on each leaf: ``check`` reaches 84 gates
  of the five trees.
* A full start net takes no more loads where another start net of the same
  function has room (commit 4e26a31). On T25 the patch had hung one more
  load on a full scan enable buffer, which the repairs leave as they are,
  and broke the fanout limit of 8 in the shift mode.
* The ECO bench fails bit 5 of macro 1 too (commit 41c7003), for the one
  mutant of the default draw that survived on T25's RTL.

Patch
-----

Variants of the patched RTL were compared by the patch's own count before
any layout (``make eco-patch``, 20 s each). Synthesis is run flat, so a
small change of the source moves cells all over the patch: the ID's row
changes one bit of a constant and costs 269 cells.

====================================================  =======  =======  =====
Patched RTL                                           added    removed  net
====================================================  =======  =======  =====
T22: bits from the register bits, tree of pairs       3,430    2,022    1,408
shared terms, leaves gated by ``check``               3,202    2,133    1,069
the same, terms and write word kept (A, T25)          3,139    2,158    981
A with release 1.3's priority chain, expected word    3,361    2,183    1,178
kept
A with the leaves not gated                           3,410    2,151    1,259
A with the ID's last byte 0x03 in place of 0x02       3,409    2,159    1,250
A, patch with full start nets passed on (T26, T28)    3,139    2,150    989
====================================================  =======  =======  =====

Removed cells count the six registers that the new test drops. The
variant A was taken.

Trials
------

===  ==================================  ======  ==========  =============  ==========
T    Change                              Cells   Power (mW)  Electrical     Overflow
===  ==================================  ======  ==========  =============  ==========
T22  release layout (runs 039 and 041)   38,373  45.077      pass           246 tracks
T25  variant A                           37,917  44.769      fail (1)       n/a (2)
T26  T25 with full start nets passed on  37,868  44.799 (3)  pass           n/a (2)
T27  T26 with a selective margin         37,847  n/a         n/a            31 tracks
     repair (4)
T28  T26 built again, finished           37,868  44.799      pass           36 tracks
===  ==================================  ======  ==========  =============  ==========

Cells are the DEF's components less the five macros, filler and decap
cells, which is the sign-off's count on T22. (1) ``scan_enable_tree_19``
drove 9 loads (at most 8) in the shift mode at all three corners, after
the patch took it for a new gate's scan enable input. (2) The layout's
repair log was overwritten by the next trial before it was read. (3) On T26's DEF
before the metal fill (``-D def=``), which the sign-off's extraction
leaves out in any case. (4) The repair with the 20% slew and load margins
also takes 20% off the fanout limit, so nets of 7 and 8 loads count as
over it. T27 held every touched net within its slew, load and fanout
limits through that repair (4,205 and 4,588 nets in its two runs). The
repair still found 87 fanout violations, as on T26, and inserted 213
buffers in 103 nets where T26's had inserted 252 in 128; its setup repairs
then inserted 75 and 42 buffers, where T26's log reports none: 21 cells
less in all. The change was not kept. T28 is T26 built again in the tree
of commit 41c7003, with the same cell counts by kind.

On T25 the mutant check of the ECO level (``--only
lock,design,bench,coverage,mutants``) caught 28 of 30 and 18 of 20, with
leaf 69 of u_trail1's compare tree stuck at 0 surviving; commit 41c7003
adds its case. ``make mbist-faults`` on T25's RTL ran 473 cases, all
reported right.

Power
-----

The workload power of T25 was split by the register or macro pin that
each logic cell reaches, in release 1.3's layout and in T25, from the two
sign-offs' instance reports. Against release 1.3, the cells that reach the
compare units' result registers draw 0.33 mW more (0.70 against 0.37 mW),
the cells that reach only the macros' pins 0.11 mW more, and the ECO's
clock copies and delay buffers 0.16 mW. The copies of buffers on the free
clock tree that feed the clock gate copies (``eco1_clock_copy`` 2, 5, 11,
12 and 24) are ``sg13g2_buf_8`` and ``sg13g2_buf_16`` cells and draw 15 to
28 uW each. No change to the clock copies was tried in this round.

Congestion
----------

The ECO's incremental global route on T27 left 28 gcell edges 31 tracks
over the adjusted capacity, against 195 edges and 246 tracks on T22, and
18 crowded gcells (0.0122%), 16 of them in the gcell row below the
northern macros' pins that the start alone crowds (run 040).

Probe T29
---------

After run 046, trial T29 rebuilt T28's layout from the clean checkout's
build with the ECO's setup margins at 0.5 ns before routing and 0.9 ns on
the extracted wires, in place of 0.8 and 1.2 ns (``make eco-layout``, 3
min 14 s, not finished or signed off). It placed 37,851 cells, 17 fewer
than T28, and its incremental global route left the same 36 tracks. The
setup repair is thus not where the cells go: on T28 the patch adds 989 net
cells, the slew, fanout and load repairs 254, the clock and scan enable
copies 50, the setup repair 90 and the hold repair 34. The margins were
left as they are.
