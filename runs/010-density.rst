.. ===========================================================================
.. 010-density.rst  Kit's density rules on the filled GDS
.. ===========================================================================

010 Density of the filled GDS
=============================

The layout had filler cells but no metal fill, and its density had never
been checked. ``make fill`` now adds metal fill in the block's top cell,
and the kit's DRC deck was run with its density rules on the filled GDS of
the run 008 layout (commit 41ad626), through the sign-off's DRC in the
configuration variant ``tallapoosa_sre_density`` (``make density``), in
31 minutes on 4 threads:

::

    FAIL  drc          3 of 6 items passed, 1868 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density
             [%]: 35.00.' at (1269.84, 797.58) in tallapoosa_sre
        fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio
             for any 800.0 x 800.0 um2 chip area [%]: 25.00.' at
             (2139.68, 1195.16) in tallapoosa_sre
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density
             [%]: 25.00.' at (1269.84, 797.58) in tallapoosa_sre

The deck ran its 862 rules and the density rules. No spacing, width or
grid marker came from the fill. An earlier version of the fill left shapes
off the 5 nm grid on Metal2 to Metal5 (377,000 markers) and too little
Metal2 to Metal4 in the window at the die's centre; both were fixed in the
fill script before this run. The fill step measures the global metal
densities before and after fill:

==========  ===========  ==========  ===============
Layer       Before fill  After fill  Kit's window
==========  ===========  ==========  ===============
Metal1      24.26%       41.81%      35% to 60%
Metal2      15.34%       41.56%      35% to 60%
Metal3      17.11%       42.77%      35% to 60%
Metal4      18.25%       46.04%      35% to 60%
Metal5      13.77%       50.24%      35% to 60%
TopMetal1   9.98%        32.11%      25% to 70%
==========  ===========  ==========  ===============

The three markers stand. Activ is at 30.51% over the die and 22.0% in the
north-east window, which holds the keep-out, because the core is tiled
with standard and filler cells and no Activ may be drawn over a cell.
TopMetal2 is at 0% because it belongs to the chip. Both are left to the
chip's fill, as the integration notes say, and ``make density`` fails on
them. The binding metal window is at the die's centre, with 25.3% of
Metal2 against the 25% asked. The views' parasitics leave the fill out.
