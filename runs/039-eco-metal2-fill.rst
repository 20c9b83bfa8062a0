.. ===========================================================================
.. 039-eco-metal2-fill.rst  Denser Metal2 fill on the ECO layout and its sign-off
.. ===========================================================================

039 Denser Metal2 fill on the ECO layout and its sign-off
=========================================================

Run 039 is trial T22, the layout of commit 085ee71, and its complete
sign-off with ``--record``, followed by the kit's density rules and the
project's own checks on the same layout. T22 is T20 (run 035, signed off
in run 036) with a denser Metal2 fill: the ECO's database up to the filled
rows is T20's, and the metal fill, the final stage, the GDS and the views
were built again (``make eco-final eco-views``, 8 threads, 18 min). The
sign-off took 52 minutes with 8 cores, beside the density run with 4.

Cause and change
----------------

Run 036 found the kit's rule M2Fil.h failing in one window: Metal2 and its
fill covered 24.94% of the 800 um window from (800, 400) to (1,600,
1,200), against 25%, where release 1.3's layout held 25.67%. The ECO's
new wires and cells took the room of Metal2 fill squares in that window.

The main flow's fill lays its small Metal2 squares (1 um, 0.45 um apart)
on four grids shifted by a quarter pitch along the diagonal. Commit
085ee71 adds ``eco/fill_metal2.py``, which only the ECO's rules run: it
keeps every square of the main fill and lays squares of the same size and
spacing on eight more grids, shifted by odd eighths of the pitch along the
diagonal and the anti-diagonal, in the gaps that are left. The level
``tallapoosa_sre`` builds its fill as before.

On T22 it added 8,029 Metal2 squares to the main fill's 260,598, which
takes Metal2 over the die from 40.53% to 40.72%, and the window from
24.94% to 25.36%, both counted from the GDS shapes on Metal2 and its
filler layer before the density run.

Sign-off
--------

The sign-off gave run 036's verdict and figures: 29 checks passed, the
goals on power and placed cells open, and ``runs/signoff.csv``
rewritten with the same 17 figures.

::

    PASS  electrical   19 of 19 items passed, 172 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 323 s
    PASS  frozen       6 of 6 items passed, 443 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  lvs          10 of 10 items passed, 1712 s
    PASS  mutants      2 of 2 items passed, 1939 s
    PASS  drc          3 of 3 items passed, 3114 s
    OPEN  goals        4 of 6 items passed, 0 s
        fail power_mw: 45.077 (at most 44.43)
        fail placed_cells: 38373 (at most 37751)
    SIGNOFF OPEN tallapoosa_sre_eco1 (not signed off): 29 passed; open:
    goals; not applicable: rebuilt, levels, faults, record

Setup slack +0.939 ns (func, slow), hold +0.118 ns (fast), shift setup
+28.679 ns, power 45.077 mW, 38,373 placed cells (3,944 added, 2,022
removed, none moved or resized), 8,086 nets routed again, static drop
0.074%, 0 DRC markers. The sign-off's extraction leaves the fill out, so
the fill does not reach these figures.

Density
-------

``make eco-density`` (49 minutes, 4 cores) now fails on TopMetal2 alone,
which holds nothing of the block and belongs to the chip, as on release
1.3's layout:

::

    FAIL  drc          3 of 4 items passed, 2953 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2
        density [%]: 25.00.' at (1269.84, 797.58) in tallapoosa_sre

Project checks
--------------

``make eco-own-checks`` gave run 036's results: the congestion of the
incremental global route fails (246 tracks, 30 crowded gcells), and the
floorplan, scan shift, reset state, clock skew (0.273 ns), fill and pins
pass. The timing with fill (flow's extraction) is that of run 036 to the
picosecond: setup +0.772 ns and hold +0.111 ns at the fast corner with the
fill; the worst slacks did not move.

The final DEF has sha256 7ac9b8b0a7ccb664..., the GDS 208ec9a4f3ef9fa4...;
the fill file holds 1,173,905 squares.

``make eco-picture`` on T22 wrote the picture of run 036 byte for byte,
since the picture leaves the metal fill out.
