Routed block on the back-to-back floorplan
==========================================

``make signoff`` ran with 8 threads in a fresh clone whose ``build/`` began empty. The invocation was
stopped twice and started again on a later commit, in the clock tree stage (7e146d1, then ba60680)
and in global routing (ba60680); the run recorded here is the last one, at commit 095ecab, which
built every stage from the floorplan on. Synthesis came from the first invocation, whose inputs are
the same at 095ecab (content keys).

.. image:: route_3_wires.png

The picture shows the signal wires (supply nets, fill and pins hidden): M6 (cyan) carries the pin nets
of the tile macros over both back-to-back pairs. ``route_3.png`` shows the filled core.

Stage by stage
--------------

===================================== ==================== ====================================
Stage                                 Figure               Tool lines
===================================== ==================== ====================================
Placement                             setup +64.0 ps       50,455 cells, 46.6% utilization
Clock tree (``runs/cts_3.rst``)       setup +5.06 ps,      7,373 hold buffers
                                      hold +5.02 ps
Global route, before repair           setup -74.83 ps,     overflow 0 on M2 to M7, 484,770 um
                                      hold -58.89 ps
Global route, after two rounds        setup +0.08 ps,      1,843 more hold buffers,
                                      hold +7.40 ps        51% utilization
Detailed route                        0 violations         398,969 um, 624,174 vias, 51.5 min,
                                                           22.9 GB peak
Final (fill, netlist, DEF)            62,811 cells         8,626.3 um2 of cells, 51% utilization
GDS (KLayout)                         written              fake macros left empty
===================================== ==================== ====================================

Figures before sign-off come from OpenROAD's own estimates (placement, global routes) at SS and FF
with both corners loaded. The global route table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              648896        197772           30.48%             0 /  0 /  0
    M3              865894        228734           26.42%             0 /  0 /  0
    M4              672849         96642           14.36%             0 /  0 /  0
    M5              706377         44501            6.30%             0 /  0 /  0
    M6              514815         96659           18.78%             0 /  0 /  0
    M7              560098          3120            0.56%             0 /  0 /  0
    Total          3968929        667428           16.82%             0 /  0 /  0

The first repair round at global route left setup at -37.92 ps and hold at -39.77 ps once its nets
were routed again, and the second round closed both. Detailed routing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 398969 um.
    [INFO DRT-0267] cpu time = 06:23:08, elapsed time = 00:51:30, memory = 20190.06 (MB), peak = 22872.34 (MB)

A detailed route of the placement before the line macro fix (commit 7e146d1, in the working build)
stopped in its first iteration on the line macros' read pins, which lay off the M4 tracks::

    [WARNING DRT-0418] Term line_buffer.line\[0\].current_line.macro/rdata_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net line_buffer.line\[1\].current_line.macro_read_data\[15\] ...

The line macros now stand on multiples of 0.048 um, and the floorplan check's ``macro_tracks`` items
hold them there (they fail on that older placement). The sign-off run on this layout is
``runs/signoff_2.rst``.
