Closure run from a fresh clone of e665a12
=========================================

One ``make signoff THREADS=8`` in a fresh clone of commit e665a12, with ``build/`` linked to an empty
folder, ran every stage from synthesis to the hand-off views, the full sign-off run with ``--record``
and the project's own checks in one invocation, from 15:39:58 to 20:25:10 (4 h 45 min, peak 24.5 GB in the
ECO stage's router). Against ``signoff_7`` (3353bc4) no stage input changed: the commits between
change the list of open items (``signoff/pending``), documents and records. This run is on another
machine of the same kind as ``signoff_7``'s, with slower cores: the detailed route took 95 minutes
against 48.

=================== ======== ==================================================================
Stage               Minutes  Result
=================== ======== ==================================================================
Synthesis           4.3      51,737 cells, 9,776 flops, as ``signoff_7``; ``1_synth.v`` MD5
                             a2afbfb3c275871ad863de7eae602883
Floorplan to place  17.8     setup +42.5 ps, hold +8.4 ps (placement estimates); the placement
                             picture is byte for byte ``signoff_7_place.png``
Clock tree          22.8     port registers 0 over 44.45 ps after the second pass (worst 32.7
                             ps); setup +19.6 ps, hold +10.0 ps; the make test of ``.ci/run``
                             ran beside it
Global route        27.0     0 overflow; after the final full route setup +28.5 ps, hold +9.5
                             ps
Detailed route      95.0     markers 15,150, 1,494, 915, 4, 0; peak 23.7 GB
ECO                 49.5     before: setup +41.76 ps, hold -3.99 ps; 19 hold buffers; the report
                             listed ``net3090`` and ``net3178``, ``net3090`` routed over guides
                             on its pin box; markers 77, 22, 4, 0; after: setup +41.78 ps, hold
                             +4.07 ps (the stage's own extraction); peak 24.5 GB
Finish, GDS, views  18.2     61,641 cells, 8,568 um2 of cells
Sign-off            35.0     SIGNOFF OPEN; the release run (``runs/release_2.rst``) ran beside it
Own checks          15.7     all pass
=================== ======== ==================================================================

Every figure that sign-off records is the same as in ``signoff_7``, and the run rewrote
``runs/signoff.csv`` with the same content. The databases are not the same files, though: the
global route stage's database has MD5 8865f9747ab4... against fa2cefd65620... in ``signoff_7``, with
the same slacks to 0.01 ps, the same overflow and the same marker counts in every routing iteration.
So the flow repeats exactly at 8 threads on one machine (``signoff_6`` and ``signoff_7``), but not to
the byte across machines of one kind. Here the figures still came out the same. A build of 4a7a546,
with the same stage inputs, on a third machine (not run here) was reported with setup +38.0 ps at SS,
hold +4.06 ps and the alignment network's worst connection at 1.45 on ``net2987``, so the figures can
move by a few picoseconds between machines.

The run's sign-off (``build/signoff-full``)::

    OPEN  mutants      1 of 2 items passed, 2095 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    figures: bench_pixels_per_cycle=4 bench_latency_cycles=46 synth_cells=51729 die_area_um2=31563
    core_area_um2=29681 cell_area_um2=8568 wire_length_um=4.1797e+05 power_mw=72.214 period_ns=0.889
    setup_slack_ns=0.034721 hold_slack_ns=0.004067 timed_endpoints=41188 exceptions=11
    excepted_endpoints=22
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Worst paths of each mode at SS and FF::

    func SS setup: slack 34.7 ps, hist_tready -> output_stage.hist_tuser$_DFFE_PP_/D
    func SS hold:  slack 7.3 ps, compare.compare_curve[3]$_DFF_P_/QN ->
                   history.vector.slot_side[32][5]$_DFFE_PP_/SI
    func FF setup: slack 226.7 ps, hist_tready -> output_stage.hist_tdata[5]$_DFFE_PP_/D
    func FF hold:  slack 4.1 ps, history.tile_buffer.pair_entry[1].data[177]$_DFF_P_/QN ->
                   history.tile_buffer.bank[3].sram.macro/wd_in[49]
    shift SS setup: slack 850.6 ps, rst_n -> core_reset.stage1_n$_DFF_P_/D
    shift FF setup: slack 869.9 ps, rst_n -> core_reset.stage1_n$_DFF_P_/D
    shift hold: the same paths and slacks as func

================================ ===================================================================
Figure                           Value
================================ ===================================================================
Setup, func                      +34.7 ps at SS, +162.3 at TT, +226.7 at FF
Hold, func and shift             +7.3 ps at SS, +5.2 at TT, +4.1 at FF
Port register skew               32.1 ps at SS, 24.8 at TT, 21.6 at FF (limit 44.45)
Clock pin slew at TT             33.7 ps (limit 60)
Slew, every pin                  278.6 ps at SS, 253.0 at TT, 264.5 at FF (limit 320)
IR drop                          2.40% on VSS (16.8 mV), 1.76% on VDD (12.3 mV)
Power at TT, workload            72.21 mW
Cells                            51,729 at synthesis by sign-off's count, 48,218 logic cells,
                                 61,641 placed; 8,568 um2 of cells
Wire                             417,970 um (sign-off's figure 4.1797e+05), 0 DRC markers, 0 opens
                                 and 0 shorts in 62,577 signal nets
Mutants                          23 of 30, 18 of 20 in control logic (the same seven survivors)
================================ ===================================================================

Own checks:

=========================== ========================================================================
Check                       Result
=========================== ========================================================================
Floorplan and scan targets  42 of 42 pass (16 chains of 610 to 611 flops)
Scan shift                  passes: 16 chains, 9,772 scan flops
Four-state run              passes: no control output unknown at 2,009 edges after both resets
Alignment network           passes: in the 20 longest of 5,645 network nets no load's routed path
                            exceeds 1.5 times its distance, worst 1.50 (``net3186``)
Clock report at the tree    worst port register 32.2 ps from the mean at SS (global routes)
Clock report, routed        worst port register 32.1 ps at SS, 24.8 at TT, 21.6 at FF; clock pin
                            slew up to 33.7 ps at TT
Views check                 passes (setup at SS 34.721 ps, hold 4.067 ps in the views and in
                            sign-off)
=========================== ========================================================================

The make exited 0.

.. image:: signoff_7_wires.png

Signal wires of the routed block. ``make wires-picture`` on this run's ``11_final.odb`` writes a file
byte for byte ``signoff_7_wires.png`` (MD5 3eaa9f4fcd90...), so that picture stands for both runs.

Open
----

- Mutants, 23 of 30 (pending row). SIGNOFF PASS is not reached.
