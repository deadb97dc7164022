Closure run from a fresh clone of c8c1ce5
=========================================

One ``make signoff THREADS=8`` in a fresh clone of commit c8c1ce5, with ``build/`` linked to an empty
folder, ran every stage from synthesis to the hand-off views, the full sign-off run with ``--record``
and the project's own checks in one invocation, from 02:05 to 04:41 (2 h 36 min, peak 24.8 GB in the
ECO stage's router). Against ``signoff_5`` the RTL has the alignment selects' Icarus-friendly text
(2274b5e, same function), the ECO stage buffers register clock pins over 70 ps at SS (81d5d1b), and the
global route stage gives M6 a reserve of 0.10 and takes the guides for detailed routing from one full
global route after the repair rounds (c8c1ce5, ``runs/route_5.rst``).

=================== ======== ==================================================================
Stage               Minutes  Result
=================== ======== ==================================================================
Synthesis           2.6      51,737 cells, 9,776 flops
Floorplan to place  9.8      setup +42.5 ps, hold +8.4 ps (placement estimates)
Clock tree          11       port registers on global routes: 4 over 44.45 ps before the balance
                             (worst -74.6 ps), 36 after the first pass (worst 80.1), 0 after the
                             second (worst 32.7); setup +19.6 ps, hold +10.0 ps
Global route        18.6     0 overflow; 322 select nets on Prim-Dijkstra trees (332 in the final
                             route); 1,676 and 186 hold buffers in two rounds; after the final full
                             route setup +28.5 ps, hold +9.5 ps
Detailed route      47       markers 15,150, 1,494, 915, 4, 0; peak 23.6 GB
ECO                 24.4     before: setup +41.76 ps, hold -3.99 ps; no register clock pin over
                             70 ps at SS; 19 hold buffers, 38 nets; markers 10, 5, 4, 0; after:
                             setup +41.78 ps, hold +4.07 ps (the stage's own extraction)
Finish, GDS, views  13       61,641 cells, 8,568.0 um2 of cells
Sign-off            18.6     SIGNOFF OPEN
Own checks          11       one fails (alignment network)
=================== ======== ==================================================================

The run's sign-off (``build/signoff-full``, recorded in ``runs/signoff.csv``)::

    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1116 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Worst paths of each mode at SS and FF::

    func SS setup: slack 36.2 ps (clk)
        hist_tready -> output_stage.hist_tuser$_DFFE_PP_
        arrival 1165.8 ps, required 1202.0 ps
    func SS hold: slack 7.3 ps (clk)
        compare.compare_curve[3]$_DFF_P_ -> history.vector.slot_side[32][5]$_DFFE_PP_ (QN to SI)
        arrival 417.7 ps, required 410.4 ps
    func FF setup: slack 227.6 ps (clk)
        hist_tready -> output_stage.hist_tdata[5]$_DFFE_PP_
        arrival 848.2 ps, required 1075.8 ps
    func FF hold: slack 4.1 ps (clk)
        history.tile_buffer.pair_entry[1].data[177]$_DFF_P_ -> history.tile_buffer.bank[3].sram.macro
        arrival 282.7 ps, required 278.7 ps
    shift SS setup: slack 850.6 ps (path delay)
        rst_n -> core_reset.stage1_n$_DFF_P_
        arrival 27.1 ps, required 877.7 ps
    shift SS hold: slack 7.3 ps (clk), the same path as func
    shift FF setup: slack 869.9 ps (path delay)
        rst_n -> core_reset.stage1_n$_DFF_P_
        arrival 14.8 ps, required 884.7 ps
    shift FF hold: slack 4.1 ps (clk), the same path as func

================================ ===================================================================
Figure                           Value
================================ ===================================================================
Setup, func                      +36.2 ps at SS, +161.2 at TT, +227.6 at FF
Hold, func and shift             +7.3 ps at SS, +5.2 at TT, +4.1 at FF
Port register skew               32.1 ps at SS, 24.8 at TT, 21.6 at FF (limit 44.45)
Clock pin slew at TT             33.7 ps, ``history.fifo.read_pointer[2]`` (limit 60)
Slew, every pin                  278.6 ps at SS, 253.0 at TT, 264.5 at FF (limit 320)
IR drop                          2.40% on VSS (16.8 mV), 1.76% on VDD (12.3 mV)
Power at TT, workload            72.21 mW, 40.40 in the macros, 9.57 in the clock
Cells                            51,729 at synthesis by sign-off's count, 48,218 logic cells,
                                 61,641 placed, 8,796 of them hold buffers (``signoff_5``: 8,348 by
                                 the same count); 8,568.0 um2 of cells, 50.4% of the core with macros
Wire                             417,984 um, 612,041 vias, 0 DRC markers
Mutants                          23 of 30, 19 of 20 in control logic
================================ ===================================================================

Own checks:

=========================== ========================================================================
Check                       Result
=========================== ========================================================================
Floorplan and scan targets  42 of 42 pass (16 chains of 610 to 611 flops)
Scan shift                  passes: 16 chains, 9,772 scan flops
Four-state run              passes: no control output unknown at 2,009 edges after both resets
Alignment network           fails: 2 of the 20 longest nets have a load over 1.5 times its
                            distance. ``net3178``, a select net of 50 loads: three loads 3.05 to
                            3.79 um from the driver are joined through their neighbours, worst 8.25
                            um of path for 3.05 um (2.71). ``net3090``, 7 loads: it crosses tile
                            macros 0 and 1 on an M6 row at y 15.3, 9 um below its driver, and
                            reaches ``_63076_/A`` over 91.41 um for 49.08 um (1.86). Guides over
                            half perimeter, 20 longest: worst 1.55 (1.59 in ``signoff_5``)
Clock report at the tree    worst port register 32.2 ps from the mean at SS (global routes)
Clock report, routed        worst port register 32.1 ps at SS, 24.8 at TT, 21.6 at FF; clock pin
                            slew up to 42.4 ps at SS, 33.7 at TT
Views check                 passes (setup at SS 36.203 ps in the views and in sign-off)
=========================== ========================================================================

The make exited 2, on the alignment network alone.

The M6 crossings in this run's global route: 498 over tile macros 0 and 1 and 517 over 2 and 3, three
to seven in each 0.57 um row (438 and 470 in ``signoff_5``), so the wider M6 drew more crossings and
the rows near the pins filled again. ``net3178``'s miss is in the detailed router's tree: the global
route's guides held a direct path, and the router joined the near loads one after another.

.. image:: signoff_6_wires.png

Signal wires of the routed block. The placement picture is ``signoff_6_place.png``.

Open
----

- Mutants, 23 of 30 (pending row).
- Alignment network, 2 of 20 over 1.5 (worst 2.71), after three attempts: Prim-Dijkstra trees for
  the selects (``signoff_4``: 5 of 20 over, worst 3.10), select registers replicated per half pixel
  and pair (``signoff_5``: 3 of 20, worst 2.03), and the M6 reserve with full guides (this run). What
  limits it: M6 is the only horizontal layer over the tile macros, and detailed routing builds its
  own trees on nets of many loads.
