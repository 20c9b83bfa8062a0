.. ===========================================================================
.. integration.rst  Integration notes for the chip
.. ===========================================================================

=================================
Tallapoosa-SRE integration notes
=================================

1 Hand-off views
================

The block is handed to chip integration as the views in the following
table. Each is rebuilt from the repository by the make target named, into
``build/views/`` or ``build/gds/``. None is committed.

==============================  ==================  =========================================
View                            Target              Content
==============================  ==================  =========================================
``tallapoosa_sre.gds``          ``make gds``        layout merged with the kit's cells and
                                                    SRAMs
``tallapoosa_sre.lef``          ``make views``      abstract: outline, pins, obstructions;
                                                    the keep-out is free of block shapes
``tallapoosa_sre_slow.lib``     ``make views``      timing view at 1.08 V, 125 C
``tallapoosa_sre_fast.lib``     ``make views``      timing view at 1.32 V, -40 C
``tallapoosa_sre.v``            ``make views``      final netlist with scan
``tallapoosa_sre_slow.spef``,   ``make views``      parasitics at maximum and minimum RC
``tallapoosa_sre_fast.spef``
``tallapoosa_sre.sdc``          ``make views``      functional constraints
==============================  ==================  =========================================

Each Liberty view is written in a router session of its own with only its
corner loaded, from the functional constraints without the port driving
cells, so that the fast view carries fast clock-to-output delays. No
typical-corner view is written. The figures below are from sign-off run
007 (runs table).

2 Outline and keep-out
======================

The block is a 2,539.68 x 1,595.16 um rectangle. A square of 398.79 um at
its north-east corner is a keep-out for the chip's process and temperature
monitor, and holds nothing of the block on any layer. Pins are on the edges
given in the interface document, section 1: pixel inputs west, output east,
everything else south between the two south-row SRAMs.

3 Clocks
========

``axi_clk`` must be ``clk`` divided by two, with every rising edge of
``axi_clk`` on a rising edge of ``clk``. The skew between the two clock
ports must not exceed 100 ps in either direction, because the block's
constraints allow exactly that between the two clocks. The insertion delay
from each clock port to the registers is given in the following table for
balancing the chip's trees.

=========  =======================  =======================
Clock      Slow corner (mean)       Fast corner (mean)
=========  =======================  =======================
clk        1.32 ns                  0.58 ns
axi_clk    1.29 ns                  0.55 ns
=========  =======================  =======================

4 Power
=======

VDD and VSS are block pins on the TopMetal1 straps, 4 um wide every
75.6 um. The chip connects to them from TopMetal2, which the block leaves
free. The chip's TopMetal2 straps must keep 5 um between lines wider than
5 um that run side by side for over 50 um. The block's own static IR drop,
fed over its TopMetal1 pins, is 0.064% at 50.6 mW on the workload, so
almost all of the 3% rail budget is left to the chip's grid; the chip must
hold its own drop to the block's pins within 2.9%.

5 Resets and test
=================

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``axi_rst_n``
for at least 4 ``axi_clk`` cycles. Both are synchronized inside the block.
In scan shift both clocks run at 25 MHz from the tester with ``scan_en`` and
``test_mode`` high. The eight chains are listed by the layout flow; chain 0
runs on ``axi_clk`` and chains 1 to 7 on ``clk``.
