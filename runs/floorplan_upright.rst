Upright tile macros
===================

Detailed routing of the turned tile cluster stops in pin access (``runs/route_1.rst``)::

    [ERROR DRT-0073] No access point for history.tile_buffer.bank\[0\].sram.macro/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for history.tile_buffer.bank\[2\].sram.macro/rd_out[0] (fakeram_256x128).

No change of place, orientation, neighbours, pin shape or router option avoided it on the turned
macros. The tile macros now stand upright, so the core takes 312 rows (84.24 um) instead of 311, in
a die of 354.24 x 88.56 um. Each pair faces a 13.5 um channel of its own, bank 0 mirrored (MY) so
that its pins face bank 1's, and the same for banks 2 and 3. The rotator, warp and run-ahead FIFO
have a 40.5 um band between the pairs. The tile macro grid joins the macros' M4 supply stripes to the
M5 straps, which now cross them.

``pin_access`` ran alone, with the same routing layers, on the floorplan database of each
arrangement (commit 43c406f):

================================ ===========================================================
Floorplan                        ``pin_access``
================================ ===========================================================
Turned 2x2 cluster (R90, R270)   ``Error: pa_test_main.tcl, 7 DRT-0073`` (banks 0 and 2)
Upright pairs (MY, R0)           ``Complete 2572 pins``, ``Complete 152 unique inst patterns``
================================ ===========================================================

The floorplan check now asks for upright tile macros across the core, each pair's pins facing its
own channel of 12 to 15 um, and pair 0 west of pair 1.
