Closure run of the replicated selects
=====================================

First make: fresh clone of ea9b031
----------------------------------

One ``make signoff THREADS=8`` in a fresh clone of commit ea9b031, with ``build/`` linked to an empty
folder, ran every stage from synthesis to the hand-off views, the full sign-off run with ``--record``
and the project's own checks in one invocation, from 21:09 to 23:46 (2 h 36 min, peak 25.2 GB). The
RTL has the replicated alignment selects (a2b4da8); the flow has the second port-register pass
(ea9b031) and the ECO stage that takes the clock nets' rule off before its route (268ba57).

=================== ======== ==================================================================
Stage               Minutes  Result
=================== ======== ==================================================================
Synthesis           2.5      52,096 cells (126 select registers kept)
Floorplan to place  7.5      setup +87.1 ps, hold +10.5 ps (placement estimates), 46.9% utilization
Clock tree          9.5      port registers at the tree on global routes: 41 over 44.45 ps before
                             the balance (worst -65.1 ps), 7 after the first pass (worst 46.9),
                             0 after the second (worst 34.6); setup +8.2 ps, hold +10.0 ps
Global route        20       0 overflow; 306 select nets on Prim-Dijkstra trees; 1,634 and 334
                             hold buffers in two rounds; setup +25.7 ps, hold +13.6 ps
Detailed route      46       0 markers after 5 iterations, 420,705 um, peak 23.4 GB
ECO                 28.5     before: setup +45.36 ps, hold -10.37 ps; 1 slew and 278 hold buffers,
                             558 nets; markers 230, 36, 32, 8, 2, 0; after: setup +45.22 ps, hold
                             +3.37 ps (the stage's own extraction)
Finish, GDS, views  6        61,470 cells, 8,565.8 um2 of cells
=================== ======== ==================================================================

The run's sign-off (``build/signoff-full``)::

    SIGNOFF FAIL sru (not signed off): 26 passed; failed: clocks; open: mutants; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       14 of 16 items passed, 884 s
            fail slew/func/TT: 63.214 ps (at most 60), line_buffer.window_confidence[11]$_DFF_P_/CLK; 1 of 9785 pins over
            fail slew/shift/TT: 63.214 ps (at most 60), line_buffer.window_confidence[11]$_DFF_P_/CLK; 1 of 9785 pins over

Slack, electrical, DRC, LVS, IR drop and the rest passed: setup +33.1 ps at SS (``treq_ready`` to
``history.vector.treq_register[25]``), hold +3.4 ps at FF, port skew 42.7 ps at SS against 44.45,
drop 2.23%, power 72.26 mW. Mutants 23 of 30 (19 of 20 in control logic), the same draw and
survivors as before.

The clock pin: ``line_buffer.window_confidence[11]`` hangs directly on
``clknet_1_0_0_line_buffer.window_clock``, a level-one net of the window clock's tree whose BUFx12
drives 14 leaf buffers over 117 um (37 fF of wire), four of them the stage's leaf copies. The register
sits 16 um from the driver, inside the 20 um under which the clock tree stage gives a register no
buffer of its own. Sign-off reads 63.2 ps at TT and 79.3 ps at SS on it. The project's clock report
at the tree had shown it at 56.1 ps at TT on global routes.

Own checks of the first make:

=========================== ========================================================================
Check                       Result
=========================== ========================================================================
Floorplan and scan targets  42 of 42 pass (46.9%, SLVT 3.8%, 16 chains of 611 to 612 flops)
Scan shift                  passes: 16 chains, 9,780 flops
Four-state run              fails: Icarus Verilog could not elaborate ``pixels0[position0][8*h +:
                            8]`` in ``rtl/sru_align.sv`` (a part select after a variable index).
                            The RTL was rewritten in 2274b5e to take the pixel first (same function,
                            proved by Yosys equivalence); the run then passes on the new text. This
                            build was made from the older text
Alignment network           fails: 3 of the 20 longest nets have a load over 1.5 times its
                            distance, worst 2.03 (``net3060``, 8.72 um of path for 4.30 um); 17
                            pass, against 15 in ``signoff_4`` (worst 3.10)
Clock report at the tree    worst port register 34.6 ps from the mean at SS (global routes)
Clock report, routed        worst port register 42.7 ps at SS, 31.3 at TT, 24.9 at FF; clock pin
                            slew up to 79.3 ps at SS, 63.2 at TT
Views check                 passes
=========================== ========================================================================

Second make: the ECO stage on the same build
--------------------------------------------

The clock pin's fix went into the ECO stage (81d5d1b): a register clock pin over 70 ps at SS gets a
BUFx4 of its own. ``make signoff THREADS=8`` in the same clone, pulled to 81d5d1b, found only the ECO
stage's key changed and ran from the ECO stage on: ECO, finish, GDS, views, sign-off with ``--record``
and the own checks. This is a restart from the changed stage on the same build, not a run from a fresh
clone.

The second make ran from 23:49 to 00:50 (1 h 1 min). The ECO stage found that one clock pin at 79.3
ps at SS, gave it a BUFx4, and repaired 1 slew and 278 hold endpoints (280 cells, 560 nets); markers
253 after iteration 0 and 0 after iteration 5; setup +45.23 ps and hold +3.40 ps by its own extraction.
Its sign-off (``build/signoff-full``, recorded in ``runs/signoff.csv``)::

    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Worst paths of each mode at SS and FF::

    func SS setup: slack 34.5 ps (clk)
        treq_ready -> history.vector.treq_register[25]$_DFFE_PP_
        arrival 1182.6 ps, required 1217.1 ps
    func SS hold: slack 11.8 ps (clk)
        blend.lane[2].index_value[3]$_SDFF_PP1_ -> history.align.slice[0].half[1].offset0[0]$_DFF_P_
        arrival 432.0 ps, required 420.3 ps
    func FF setup: slack 214.6 ps (clk)
        treq_ready -> history.vector.treq_register[27]$_DFFE_PP_
        arrival 857.8 ps, required 1072.5 ps
    func FF hold: slack 3.4 ps (clk)
        history.tile_buffer.pair_entry[1].data[238]$_DFF_P_ -> history.tile_buffer.bank[3].sram.macro
        arrival 284.6 ps, required 281.2 ps
    shift SS setup: slack 857.7 ps (path delay)
        rst_n -> core_reset.stage1_n$_DFF_P_
    shift SS hold: slack 11.8 ps (clk), the same path as func
    shift FF setup: slack 873.3 ps (path delay)
        rst_n -> core_reset.stage1_n$_DFF_P_
    shift FF hold: slack 3.4 ps (clk), the same path as func

================================ ===================================================================
Figure                           Value
================================ ===================================================================
Port register skew               42.7 ps at SS, 31.3 at TT, 24.9 at FF (limit 44.45)
Clock pin slew at TT             41.7 ps, ``blend.lane[2].index_luma[4]`` (limit 60)
Slew, every pin                  272.5 ps at SS, 252.5 at TT, 264.5 at FF (limit 320)
IR drop                          2.23% on VSS (15.6 mV), 1.77% on VDD
Power at TT, workload            72.26 mW, 40.41 in the macros, 9.65 in the clock
Cells                            52,088 at synthesis, 48,522 logic cells, 61,471 placed, 8,348 of
                                 them hold buffers (``signoff_4``: 10,231 by the same count);
                                 8,565.9 um2 of cells
Wire                             420,899 um, 0 DRC markers
Mutants                          23 of 30, 19 of 20 in control logic
================================ ===================================================================

Own checks of the second make: floorplan and scan targets 42 of 42, scan shift passes (9,780 flops),
clock report after routing: clock pin slew up to 59.5 ps at SS and 41.7 at TT, views check passes
(setup at SS 34.518 ps in the views against 34.517 in sign-off). The four-state run failed again on
the build's RTL text, and the alignment network again has 3 of its 20 longest nets over 1.5, worst
2.03; the make exited 2.

.. image:: signoff_5_wires.png

Signal wires of the routed block after the second make. The placement picture is
``signoff_5_place.png``.

Open
----

- Mutants, 23 of 30 (pending row).
- One uninterrupted ``make signoff`` from a fresh clone of the current commit: not yet run. The RTL
  text changed after this build (2274b5e), so that run synthesizes anew.
- The clock tree stage still hangs registers directly on trunk nets within 20 um of the driver; the
  ECO stage now catches the clock pins that this leaves over 70 ps at SS.
- Alignment network: 3 of 20 over 1.5, on short connections of placement-buffered select nets
  (``net3060``: 8.72 um of path for 4.30 um) and on two-load data nets (``_27982_``: 1.61).
