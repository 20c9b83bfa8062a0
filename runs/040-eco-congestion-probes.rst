.. ===========================================================================
.. 040-eco-congestion-probes.rst  Probes of the ECO's global-route congestion
.. ===========================================================================

040 Probes of the ECO's global-route congestion
===============================================

Run 040 is three probes of the congestion that the project's check finds
in the ECO's incremental global route (246 tracks over the adjusted
capacity, 30 crowded gcells on runs 036 and 039), made after run 039 on
copies of T22's build at 4 threads. None of them is a layout of a
release, and none changed the design.

Layer adjustments (T23)
-----------------------

The main flow sets its layer adjustments (30% of each layer's tracks left
to detailed routing) before its global route; the ECO's stages did not set
them before their incremental global routes, while the check counts
overflow over the adjusted capacity. T23 set them in both ECO stages and
let the route end with overflow. Its database after the patch stage was
byte for byte that of T22, and the router's own message gave the same 195
gcell edges over the adjusted capacity by 246 tracks: the incremental
route already works with the adjustments that the start's database holds.
The change was not kept.

More rounds (T24)
-----------------

The router ends its incremental route with 246 tracks over the adjusted
capacity, all on edges with free tracks, after its default limit of 50
rounds. T24 gave it 200 rounds (``-congestion_iterations``), and it ended
with the same 195 edges and 246 tracks. The change was not kept.

The start alone
---------------

``make eco-congestion-start`` (commit 5f83ce5) runs the ECO's incremental
global route on release 1.3's routed rows with no edit, and the ECO's
congestion check on the result:

::

    Metal2        49127           16          0      100.0
    Metal3        49472            0          0       62.5
    Metal4        49111            0          0       61.5
    Metal5        74818            0          0       61.5
    PASS overflow        0 tracks (limit 0)
    FAIL crowded_gcells  16 of 147710, 0.0108% of Metal2-Metal4 gcells
    over 90% usage (ECO limit 0.010%)

All 16 crowded gcells lie in the row of gcells from y = 1,238.4 um, just
below the pin edge of the northern macros of strips T0 and T1 (x = 14 to
36 um, 763 to 821 um and 1,555 to 1,577 um), where two to four tracks are
free and the start's own pin wires fill them. Release 1.3's own check, on its global
route before detailed routing, found 6 crowded gcells there (0.004%).

So by this method the start alone is over the ECO's bar of 0.010%
(14 gcells), before any ECO cell or net. The check lists only the 20 most
crowded gcells; T22's list holds 12 of the start's 16, all with the same
usage, beside 8 in the window of the compare units of ``u_lead1`` and
``u_lead2``. If all 16 stay crowded on T22, 14 of its 30 are the ECO's.
The 246 tracks of overflow are all the ECO's: the start has none. The check and its bar are kept as they are; the
finding stands in ``signoff/pending``.
