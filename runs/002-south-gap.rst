.. ===========================================================================
.. 002-south-gap.rst  Global-route overflow at the mouth of the south gap
.. ===========================================================================

002 South gap
=============

The first global route of the four-set design (placement WNS +1.427 ns,
TNS 0) overflowed by two tracks on Metal3, both at the mouth of the south
gap above the north-east corner of L1:

::

    Metal3 overflow at (1605.6, 352.8) and (1605.6, 360.0)
    WNS +1.285 ns, hold +0.100 ns at the fast corner

The congestion check failed, so detailed routing was not started. The
placement picture showed logic filling the west half of the gap, through
which the wires of all 129 south pins have to pass into the channel.

Two fixes were tried at global route, each with one change. Lowering the
placement density from 0.62 to 0.45 cleared the overflow at WNS +1.242 ns.
A soft placement blockage over the gap cleared it at WNS +1.275 ns. The
blockage was kept, because the floorplan reserves the gap for the pins and
the clock roots, and it costs less slack.

==============================  ========  ========  ============
Run                             Overflow  WNS (ns)  Crowded gcells
==============================  ========  ========  ============
no blockage, density 0.62       2         +1.285    n/a
no blockage, density 0.45       0         +1.242    n/a
soft blockage over the gap      0         +1.275    0.010%
==============================  ========  ========  ============
