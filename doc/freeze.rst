.. ===========================================================================
.. freeze.rst  RTL freeze and the frozen outline
.. ===========================================================================

=====================
Tallapoosa-SRE freeze
=====================

1 RTL freeze
============

The RTL is frozen at commit 84c4424, the last commit that changes
``rtl/``. At that commit the bench passes all its runs, coverage is 100% of
lines and branches, and the mutant bars are met; the layout built from it
passed the complete sign-off but for the unread-input list and the first
record (run 004). From the freeze on, an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is made as an ECO
with its own sign-off configuration.

The RTL was reopened once, for release 1.2, to add the memory test of the
five SRAMs (specification, section 11.2). The reason was the missing test
access to the macros, which the integration notes of release 1.1 listed as
a weakness: the chip's scan test had to mask the 280 capture registers and
could reach the macros' arrays only through the pixel path, with no test
written and an unknown coverage. The RTL is frozen again at commit
cc80a0d, the last commit that changes ``rtl/``. At that commit the bench
passes all its runs, and the memory test passes on fault-free macros and
finds every injected fault of ``make mbist-faults``.

The RTL was reopened a second time, for release 1.3, for four power changes
whose reasons come from the power analysis of release 1.2's layout (run
023). The testbench was locked for that release, so each change had to
pass it unchanged and keep the mutant bars.

* At the workload's delay of 2 no window row takes the newer line of strip
  L0, and at the other delays some reads of strip L2 go unused, yet every
  strip read both of its lines in every group of four cycles. The five
  SRAMs drew 22.4 of the 51.5 mW. Within a line the line store now skips
  every read that neither a window row nor the next strip's write takes
  at the pair's delay (specification, section 7.3).
* The 280 read-capture registers loaded in every cycle, although each
  macro is read in 47% of the cycles, and their clock pins drew 0.94 mW.
  Their clock gates now open only in the cycle after a read.
* The 360 shadow coefficient registers on ``axi_clk`` were clocked in
  every cycle for a write that comes a few times a frame. They now sit
  behind a clock gate that opens for a shadow write or in reset.
* In the shift mode of scan test the macros took an access in most cycles,
  because their enable and write inputs follow the shifting registers.
  The shift charge per cycle (0.637 nC) was above every functional one
  and set the decap. The SRAM wrapper now holds the macro's enable and
  write inputs low while ``scan_en`` is high.

The bench passes all its runs, the mutants meet their bars (27 of 30 and
17 of 20 in the default draw), the memory test finds every injected fault
of ``make mbist-faults``, and the three mutant proofs hold. The one new
survivor of the default draw, a read of strip L2 that no row uses, is
caught by ``make read-use`` (specification, section 12). The scan capture
case of the memory test's fault runs was changed with the RTL, because it
expected the capture registers to load in every functional cycle. The RTL
is frozen again at commit e64ddaf, the last commit that changes ``rtl/``.

2 Frozen outline
================

The frozen netlist gives the outline in the following table, from the 46%
utilization rule at 1.6:1 with the keep-out included in the core area.

=======================  ==========================
Item                     Value
=======================  ==========================
die                      2,539.68 x 1,595.16 um
core                     2,519.52 x 1,572.48 um,
                         origin (10.08, 11.34) um
keep-out                 398.79 um square at the
                         die's north-east corner
standard cells after     28,668 cells, 502,729 um2
synthesis
macros                   5 x 784.48 x 336.46 um
=======================  ==========================

The layout flow holds these figures as fixed values in its floorplan
settings, so that a later netlist, from an ECO or a synthesis setting,
keeps the outline. The floorplan check compares the settings and the
layout's die and rows with them, and checks the 46% rule on the frozen
netlist's cell area. The netlist of release 1.2 has 540,740 um2 of
standard cells, which gives 46.96% of the same core. The locked limits
bound the die area to 4,051,200 um2.
