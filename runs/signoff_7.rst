Closure run from a fresh clone of 3353bc4
=========================================

One ``make signoff THREADS=8`` in a fresh clone of commit 3353bc4, with ``build/`` linked to an empty
folder, ran every stage from synthesis to the hand-off views, the full sign-off run with ``--record``
and the project's own checks in one invocation, from 07:53:55 to 10:31:43 (2 h 38 min, peak 24.5 GB
in the ECO stage's router). Against ``signoff_6`` (c8c1ce5) only the ECO stage and the list that the
alignment-network report writes for it changed: the stage routes the report's nets over the bound
again (fc3ffd5, ``runs/eco_4.rst``), and a net with a connection over the bound across a tile macro
gets guides over its pin box (f7aca0c and 3353bc4, ``runs/eco_5.rst``). Every stage before the ECO
stage gave the same result as in ``signoff_6``: the global route stage's database is byte for byte
the same file (MD5 fa2cefd65620...), and the detailed route's markers by iteration are the same. The
ECO stage's database is byte for byte that of trial 2 in ``runs/eco_5.rst``. The commits after
3353bc4 change documents and records, the alignment check cases and the picture script
(``make wires-picture``), and no input of any stage.

=================== ======== ==================================================================
Stage               Minutes  Result
=================== ======== ==================================================================
Synthesis           2.2      51,737 cells, 9,776 flops
Floorplan to place  10.2     as ``signoff_6``: setup +42.5 ps, hold +8.4 ps (placement estimates)
Clock tree          12.6     as ``signoff_6``: port registers 0 over 44.45 ps after the second
                             pass (worst 32.7 ps); setup +19.6 ps, hold +10.0 ps
Global route        19.4     0 overflow; after the final full route setup +28.5 ps, hold +9.5 ps
Detailed route      47.9     markers 15,150, 1,494, 915, 4, 0; peak 23.2 GB
ECO                 25.5     before: setup +41.76 ps, hold -3.99 ps; no register clock pin over
                             70 ps at SS; 19 hold buffers, 38 nets; the report listed 5
                             connections of ``net3090`` and ``net3178``, both routed again,
                             ``net3090`` over guides on its pin box; markers 77, 22, 4, 0; after:
                             setup +41.78 ps, hold +4.07 ps (the stage's own extraction); peak
                             24.5 GB
Finish, GDS, views  12.2     61,641 cells, 8,568.0 um2 of cells
Sign-off            17.6     SIGNOFF OPEN
Own checks          10.3     all pass
=================== ======== ==================================================================

The run's sign-off (``build/signoff-full``, recorded in ``runs/signoff.csv``)::

    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1054 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Worst paths of each mode at SS and FF::

    func SS setup: slack 34.7 ps (clk)
        hist_tready -> output_stage.hist_tuser$_DFFE_PP_
        arrival 1167.2 ps, required 1202.0 ps
    func SS hold: slack 7.3 ps (clk)
        compare.compare_curve[3]$_DFF_P_ -> history.vector.slot_side[32][5]$_DFFE_PP_ (QN to SI)
        arrival 417.7 ps, required 410.4 ps
    func FF setup: slack 226.7 ps (clk)
        hist_tready -> output_stage.hist_tdata[5]$_DFFE_PP_
        arrival 849.1 ps, required 1075.8 ps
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
Setup, func                      +34.7 ps at SS, +162.3 at TT, +226.7 at FF
Hold, func and shift             +7.3 ps at SS, +5.2 at TT, +4.1 at FF
Port register skew               32.1 ps at SS, 24.8 at TT, 21.6 at FF (limit 44.45)
Clock pin slew at TT             33.7 ps (limit 60)
Slew, every pin                  278.6 ps at SS, 253.0 at TT, 264.5 at FF (limit 320)
IR drop                          2.40% on VSS (16.8 mV), 1.76% on VDD (12.3 mV)
Power at TT, workload            72.21 mW, 40.40 in the macros, 9.57 in the clock
Cells                            51,729 at synthesis by sign-off's count, 48,218 logic cells,
                                 61,641 placed, 8,796 of them hold buffers; 8,568.0 um2 of cells,
                                 50.4% of the core with macros
Wire                             417,967 um, 612,016 vias, 0 DRC markers
Mutants                          23 of 30, 19 of 20 in control logic
================================ ===================================================================

Own checks:

=========================== ========================================================================
Check                       Result
=========================== ========================================================================
Floorplan and scan targets  42 of 42 pass (16 chains of 610 to 611 flops)
Scan shift                  passes: 16 chains, 9,772 scan flops
Four-state run              passes: no control output unknown at 2,009 edges after both resets
Alignment network           passes: in the 20 longest of 5,645 network nets no load's routed path
                            exceeds 1.5 times its distance, worst 1.50 (``net3186``, 6.28 um for
                            4.20, 1.495). ``net3090`` 1.47 (1.86 in ``signoff_6``), ``net3178``
                            1.31 (2.71). Guides over half perimeter, 20 longest: worst 1.55
Clock report at the tree    worst port register 32.2 ps from the mean at SS (global routes)
Clock report, routed        worst port register 32.1 ps at SS, 24.8 at TT, 21.6 at FF; clock pin
                            slew up to 42.4 ps at SS, 33.7 at TT
Views check                 passes (setup at SS 34.721 ps in the views and in sign-off)
=========================== ========================================================================

The make exited 0. The alignment network's worst connection, 1.495, lies on a net of 36 loads
that neither ECO rule touched; a different placement could put it over the bound, and the ECO stage
would then route it again along its guides.

.. image:: signoff_7_wires.png

Signal wires of the routed block, drawn by ``make wires-picture`` from ``11_final.odb``. The
placement picture is ``signoff_7_place.png``, written by the place stage.

Open
----

- Mutants, 23 of 30 (pending row). SIGNOFF PASS is not reached.
