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
