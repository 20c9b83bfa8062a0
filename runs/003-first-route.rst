.. ===========================================================================
.. 003-first-route.rst  First detailed route and its four faults
.. ===========================================================================

003 First detailed route
========================

The first detailed route of the design completed with no router markers,
but its checks showed four faults, each traced and fixed in the flow
before the next run.

* Hold at the fast corner read 0.000 ns on short scan paths once the wires
  were extracted, although it met the 0.1 ns margin on global routes. A
  repair on the extracted wires now follows detailed routing, with its
  changes routed and the router's checker run again.
* The router's checker on the final database found five TopMetal1 spacing
  markers between the straps and the keep-out obstruction. The straps now
  end one spacing short of the keep-out.
* In the merged GDS, the n-well of the last cell of a row reached 0.15 um
  into the keep-out. The rows now end one site short of it.
* The sign-off's electrical check found no buffer at 27 ports. The repair
  stage now buffers every port.

After these fixes the flow's own extraction gave setup WNS +1.269 ns at the
slow corner, hold +0.397 ns (slow) and +0.122 ns (fast), overflow 0, 0.010%
of Metal2 to Metal4 gcells above 90% usage, no router markers and
1,984,696 um2 of cell and macro area. A run of the sign-off's slack and
electrical checks on it passed: setup +1.293 ns and hold +0.128 ns.

The hold repair added 680 buffers after the clock tree and 890 after
routing, because the 0.1 ns margin applies to every endpoint. No run with a
smaller margin was made.
