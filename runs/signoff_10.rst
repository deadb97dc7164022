Closure run from a fresh clone of 0c25e4b
=========================================

One ``make signoff THREADS=8`` in a fresh clone of commit 0c25e4b, with ``build/`` linked to an empty
folder, from 14:22:15 to 18:05:48 (3 h 44 min). Against ``signoff_9`` it carries the ECO stage's setup
margin of 21 ps and the clock report that routes the tree stage's database itself (``runs/eco_6.rst``).
Synthesis gave ``1_synth.v`` with MD5 a2afbfb3c275871ad863de7eae602883, and ``7_place.odb``,
``8_cts.odb`` and ``9_global_route.odb`` came out with the MD5 of ``signoff_9``'s files
(6af0387052804262c2f821b9b8754cb7, 7027bfbef451ea39174935fe99656bdc,
4121da6bb39134a7e26ceb0adcc19588). The detailed route repeated ``signoff_9``'s marker counts, and the
ECO stage wrote the same ``10_eco.odb`` as ``eco_6`` (MD5 f4f1713e927fba42e7e5cd918b794cc5). The make
exited 0.

=================== ======== ==================================================================
Stage               Ends at  Result
=================== ======== ==================================================================
Synthesis to place  14:39    as ``signoff_9``
Clock tree          14:56    as ``signoff_9``
Global route        15:15    as ``signoff_9``: 0 overflow
Detailed route      16:42    0 markers (14,626, 1,343, 647, 12, 2, 2, 0 by iteration)
ECO                 17:09    before: setup +20.19 ps, hold -2.28 ps; one cell sized up (``_76290_``,
                             ``OR3x1_ASAP7_75t_SL`` to ``OR3x2_ASAP7_75t_L``), 1 slew buffer and 21
                             hold cells; 50 nets routed again, ``net3090`` among them over guides
                             on its pin box; after: setup +28.16 ps, hold +4.02 ps
Finish, GDS, views  17:24    56,534 placed cells, 8,242 um2 of cells
Sign-off, own       18:05    SIGNOFF OPEN (mutants only); own checks below
=================== ======== ==================================================================

Sign-off (``build/signoff-full``, with ``--record``; ``runs/signoff.csv`` is its record)::

    OPEN  mutants      1 of 2 items passed, 1326 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=============================== ====================== ====================== ======================
Figure                          ``signoff_8``          ``signoff_9``          ``signoff_10``
=============================== ====================== ====================== ======================
Hold cells, ``make hold-cells``  8,796, 641.2 um2       3,641, 309.0 um2       3,641, 309.0 um2
Placed cells                    61,641                 56,534                 56,534
Cell area                       8,568 um2              8,242 um2              8,242 um2
Wire                            417,967 um             398,305 um             398,304 um
Setup at SS, TT, FF             +34.7, +162.3, +226.7  +19.97, +169.0, +236.5 +28.16, +169.2, +236.0
Hold at SS, TT, FF              +7.3, +5.2, +4.1       +8.7, +10.3, +4.0      +8.7, +10.3, +4.0
Setup, shift at SS              +850.6                 +851.5                 +851.5
Port register skew, SS/TT/FF    32.1, 24.8, 21.6 ps    35.0, 32.9, 31.7 ps    35.0, 32.9, 31.7 ps
Clock pin slew at TT            33.7 ps                33.4 ps                33.4 ps
Slew, every pin, SS/TT/FF       278.6 ps at SS         281.5 ps at SS         281.5, 255.1, 266.7 ps
Power at TT, workload           72.21 mW               71.21 mW (-1.00 mW)    71.21 mW (-1.00 mW)
Static IR drop                  2.40% VSS, 1.76% VDD   1.92% VSS, 1.75% VDD   1.92% (13.4 mV) VSS,
                                                                              1.75% (12.3 mV) VDD
Alignment network, worst        1.50                   1.46 (``net2987``)     1.46 (``net2987``)
=============================== ====================== ====================== ======================

Power in ``signoff_10``: 71.21 mW at TT on the workload, 40.40 mW in the macros, 9.54 mW in the clock.
The worst setup path at SS is the one that ``signoff_9`` missed by 0.03 ps, from
``output_stage.advance`` to the enable of ``line_buffer.line[1].current_line.read_gate.gate``, now
+28.16 ps after the ECO stage sized up ``_76290_`` on it.

Own checks (same make):

=========================== ========================================================================
Check                       Result
=========================== ========================================================================
Floorplan and scan targets  42 checks pass (utilization 46.8%, SLVT 3.9% of 54,939 cells)
Scan shift                  passes: 16 chains of 610 to 611 flops, 9,772 scan flops
Four-state run              passes
Alignment network           passes: worst 1.46 (``net2987``) in the 20 longest of 5,654 nets
Hold cells                  passes: 3,641 cells (limit 4,000), 309.0 um2 (limit 320); 2,147
                            ``HB2xp67``, 1,494 ``HB4xp67``; binding at func FF for 3,464
Clock report at the tree    passes at SS, TT and FF on the report's own global route of
                            ``8_cts.odb``: port registers of ``clk`` worst 30.7 ps from the mean at
                            SS, 28.4 at TT, 30.8 at FF
Clock report, routed        passes: worst port register 35.0 ps at SS, 32.9 at TT, 31.7 at FF
Views check                 passes (setup at SS 28.161 ps, hold 4.017 ps in views and sign-off)
=========================== ========================================================================

``make hold-cells`` by class (cells, area, endpoints, median arrival difference)::

    Scan step, QN to the next flop's SI 390   28.9 um2  388 endpoints   3.0 ps
    Register to register, no logic      1095  98.4 um2  887 endpoints   4.5 ps
    Register to register through logic  826   71.4 um2  595 endpoints   7.5 ps
    Input port to register              816   70.3 um2  390 endpoints  45.8 ps
    Register to SRAM input              434   32.2 um2  432 endpoints -25.2 ps
    SRAM output to register             80     7.7 um2   80 endpoints   5.4 ps

CI: ``.ci/run`` in a fresh clone of 0c25e4b with an empty ``HOME``, beside this run's detailed route,
took 37 min and exited 0 (sign-off's CI items: lock, design, bench and coverage pass, mutants open as
listed; 42 floorplan checks pass).

The wires picture of this layout is ``runs/signoff_10_wires.png`` (``make wires-picture`` on this
run's ``11_final.odb``).

This build reaches ``signoff_8``'s state: every sign-off check but mutants passes and every own check
passes, and it meets the hold work's own targets (hold cells, power, setup at SS +20 ps). The release
run on it is ``runs/release_4.rst``. Open: mutants, 23 of 30 (pending row).
