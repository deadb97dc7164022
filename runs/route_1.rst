Routing: no access point on the tile macros
===========================================

Global routing of the clock tree database of ``place_4`` (``flow/global_route.tcl``, M2 to M7 for
signals, M4 to M7 for the clock, 25% adjustment on every layer) ends with no overflow. Detailed
routing stops in pin access, before its first iteration::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for history.tile_buffer.bank\[0\].sram.macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for history.tile_buffer.bank\[2\].sram.macro/rd_out[0] (fakeram_256x128).

The router computes access once for each class of like instances, so bank 0 stands for the two R90
tile macros and bank 2 for the two R270 ones. ``pin_access`` alone gives the same error on the
placed database, so the tree and repair play no part. The cause was sought on copies of the placed
database, each running ``pin_access`` only:

========================================================================= =========================
Change on the copy                                                        Result
========================================================================= =========================
None, 8 threads or 1                                                      rd_out[0] of banks 0, 2
Every strap and via of both supplies near bank 2's pin removed            rd_out[0] of banks 0, 2
Bank 1, the neighbour of bank 0's pin, removed                            rd_out[0] of banks 0, 2
Tile macros moved 12 nm so that an M5 track passes the pin centres        rd_out[0] of banks 0, 2
Tile macros turned to MXR90 and MYR90, or R270 and R90                    rd_out[0] of banks 0, 2
Macro's M4 obstruction removed, its VSS stripe beside the pin shortened   rd_out[0] of banks 0, 2
rd_out[0] pin drawn three times wider                                     rd_out[0] of banks 0, 2
``-via_access_layer M5``, ``-min_access_points 1``                        rd_out[0] of banks 0, 2
Via in pin allowed on M4 and M5                                           the same, and rdata_out[0]
                                                                          of all four line macros
rd_out[0] nets made special, so the router skips them                     rd_out[1] of banks 0, 2
Every rd_out net but rd_out[5] made special                               rd_out[5] of banks 0, 2
Tile macro master taken as a core cell                                    rd_out[0] of banks 0, 2
Tile macros upright (R0), each pin facing west                            every pin has access
========================================================================= =========================

So the router finds no access on the first routed pin of a turned tile macro, whatever its place,
shape or neighbours, and finds it on the next one. A turned tile macro has its M4 pins on a
horizontal edge, so every pin needs a via to M5. The line macros, which stand upright with planar
access to their pins, fail the same way only when forced to via access. ``detailed_route
-no_pin_access`` gives no way round it: every guide then fails to join its pins (DRT-0218).

Nothing in the routing stages can avoid it. The tile macros stand turned because the 84 um macro is
taller than the 83.7 um core. Upright tile macros would need a die of about 88.6 um in height (354 um
across at 4:1), with the macros' pins facing west or east, and every pin then has access.

Global routing gives the tree database's slack at SS and FF on its routes. One round of repair ended
within a picosecond of setup, but the rerouting of the repaired nets left hold misses of up to 17 ps
at FF, on scan paths::

    after repair round 1
    worst slack max -0.23
    worst slack min -16.66
    history.vector.row_mask[1][18]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)  323.75  307.08  -16.66 (VIOLATED)

The stage now repairs twice, each round followed by incremental routing::

    after repair round 2
    worst slack max 8.10
    worst slack min 3.57

========================== ============ ============ ============ ===================
Figure                     Routed       One round    Two rounds   Detailed route
========================== ============ ============ ============ ===================
Overflow                   0            0            0            not reached
Setup WNS (SS)             -47.1 ps     -0.2 ps      +8.1 ps      not reached
Setup TNS (SS)             -225.9 ps    -0.2 ps      0            not reached
Hold WNS (SS and FF)       -6.0 ps      -16.7 ps     +3.6 ps      not reached
Hold buffers added                      646          1,173        not reached
Cells                      58,836       59,484       60,134       not reached
Cell area                  8,217 um2    8,264 um2    8,312 um2    not reached
========================== ============ ============ ============ ===================

Global routing has 488,831 um of wire and no overflow on any layer (M2 at 37% of its tracks).

.. image:: route_1.png
   :width: 100%

The picture shows the globally routed database, with the tile cluster against the north edge and the
line macros in the east band.
