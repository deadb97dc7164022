Global route: detours of the alignment network over the tile macros
====================================================================

Input: the databases of ``signoff_5`` (commit ea9b031, rerun from the ECO stage at 81d5d1b), in a
scratch checkout: ``8_cts.odb``, ``9_global_route.odb`` and ``11_final.odb``. Global routes were run on
``9_global_route.odb`` with the flow's layers, adjustments and Prim-Dijkstra trees for the alignment
selects, at 4 threads and without timing loaded (so no timing-driven net order). The layer
adjustment change went into the flow at c8c1ce5.

Why
---

The alignment-network report of ``signoff_5`` (``make align-nets`` on ``11_final.odb``) failed on 3 of
its 20 longest nets::

    net3060      place3061/Y -> _61986_/C path 8.72 um, distance 4.30 um, path/dist 2.03
    _27982_      _65226_/Y -> _65424_/B path 87.82 um, distance 54.42 um, path/dist 1.61
    net2893      place2894/Y -> _60885_/A path 86.54 um, distance 55.58 um, path/dist 1.56
    global-route guides over hpwl, 20 longest: worst 1.59 (_27982_)

Reading the routes
------------------

``_27982_`` runs from x 92.1 to x 146.5 at y 24.2, across tile macros 0 and 1 (x 97.0 to 130.5, full
height, obstructions on M1 to M4). Its guides and wires go down M5 to an M6 row at y 7.8 and back up
at x 145.4: 33 um of detour on 55 um. ``net2893`` crosses macros 2 and 3 the same way, on an M6 row
at y 11.9 for pins at y 23 to 37. Both detours are in the global route's guides; detailed routing
follows them.

M6 is the only horizontal layer over the tile macros. Counting the M6 guides that cross the middle of
each macro pair in ``9_global_route.odb``: 438 nets over macros 0 and 1 and 470 over macros 2 and 3,
three to six in each 0.57 um row. The global router offers about 5.3 M6 tracks a row on average at the
adjustment of 0.25 (513,934 of resource in its report over about 96,600 cells), so the crossings fill
the rows, and a net that finds the rows near its pins full takes one far away.

The guides of the two nets by stage:

========================================== ============= =============
Guides over pin half perimeter             ``_27982_``   ``net2893``
========================================== ============= =============
clock tree stage route (``8_cts.odb``)     1.61          1.04
after the repair rounds                    1.59          1.45
full route of the repaired netlist         1.00          1.05
same, without the selects' trees           1.59          1.33
========================================== ============= =============

A second full route in the same session gave the same guides as the first. Which net detours depends
on the order in which the router meets the full rows, so the fix is capacity, not these two nets.

Trials
------

Full global routes of the repaired netlist of ``9_global_route.odb``; network nets are the 5,642 nets of
the alignment-network report:

====================================== ================== ================= =================
M6 reserve                             Network nets with  100 longest by    100 longest by
                                       guides over 10 um  guides, over 1.3  guides, over 1.5
                                       past half          times half        times half
                                       perimeter          perimeter         perimeter
====================================== ================== ================= =================
0.25 (as before)                       179                28                1
0.10                                   140                8                 2
0.05, and M4 0.15                      141                7                 2
0.00                                   132                6                 1
0.00 over macros 0 and 1 only          194                39                7
(region adjustment)
====================================== ================== ================= =================

The region adjustment made the route worse and was not kept. Guides over the half perimeter overstate a
multi-load net's detour, since a tree to many loads is longer than their box's half perimeter; the
bounded per-connection figure comes only after detailed routing.

Fix
---

``flow/global_route.tcl``: M6 keeps a reserve of 0.10 (M6 has no pins to reach and carries long runs;
0.10 rather than 0.00 leaves room for the vias down to M5 at the ends of each run), and after the
repair rounds one full global route of the repaired netlist, the selects' trees set again, gives the
guides for detailed routing. The clock tree stage's own global route keeps 0.25.

Not addressed: ``net3060``. Its failing load lies 4.3 um from the driver, and the global route's guides
hold a direct M2 run to it; detailed routing built its own tree through the neighbouring loads, 8.72 um
long to that pin. The flow does not steer the detailed router's tree, and the next closure run shows
whether such a connection fails again.
