Closure run from a fresh clone of ede1f2e
=========================================

One ``make signoff THREADS=8`` in a fresh clone of commit ede1f2e, with ``build/`` linked to an empty
folder, from 03:56:30 to 08:04:45 (4 h 8 min). It carries the hold repair at its causes
(``runs/hold_2.rst``), the port register pass by parents and the select split (``runs/hold_4.rst``).
Synthesis gave ``1_synth.v`` with MD5 a2afbfb3c275871ad863de7eae602883 and placement a ``7_place.odb``
with MD5 6af0387052804262c2f821b9b8754cb7, the same files as ``signoff_8``'s. The clock tree and global
route stages gave the same figures as ``hold_4``. The make exited 2: one own check could not run (below).

=================== ======== ==================================================================
Stage               Ends at  Result
=================== ======== ==================================================================
Synthesis to place  04:12    as ``signoff_8``
Clock tree          04:32    port registers 32.7 ps from the mean on global routes (0 over)
Global route        04:55    0 overflow; setup +23.4 ps, hold +4.6 ps after the final route
Detailed route      06:17    0 markers
ECO                 06:58    before: setup +20.19 ps, hold -2.28 ps; 1 slew buffer and 21 hold
                             cells; the report listed one network net, ``net3090``, routed again
                             over guides on its pin box; 45 nets routed again in all (44 of the
                             22 new cells, and ``net3090``); after: setup +19.97, hold +4.02 ps
Finish, GDS, views  07:20    56,534 placed cells, 8,242 um2 of cells
Sign-off, own       08:04    SIGNOFF OPEN (mutants only); own checks below
=================== ======== ==================================================================

Sign-off (``build/signoff-full``, with ``--record``; ``runs/signoff.csv`` is its record)::

    OPEN  mutants      1 of 2 items passed, 1622 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    figures: ... cell_area_um2=8242.1 wire_length_um=3.983e+05 power_mw=71.21 period_ns=0.889
    setup_slack_ns=0.019972 hold_slack_ns=0.004017 ...
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

=============================== ====================== ======================
Figure                          ``signoff_8``          ``signoff_9``
=============================== ====================== ======================
Hold cells, ``make hold-cells``  8,796, 641.2 um2       3,641, 309.0 um2
Placed cells                    61,641                 56,534
Cell area                       8,568 um2              8,242 um2
Wire                            417,967 um             398,305 um
Setup at SS, TT, FF             +34.7, +162.3, +226.7  +19.97, +169.0, +236.5
Hold at SS, TT, FF              +7.3, +5.2, +4.1       +8.7, +10.3, +4.0
Port register skew, SS/TT/FF    32.1, 24.8, 21.6 ps    35.0, 32.9, 31.7 ps
Clock pin slew at TT            33.7 ps                33.4 ps
Slew, every pin, SS             278.6 ps               281.5 ps
Power at TT, workload           72.21 mW               71.21 mW (-1.00 mW)
Static IR drop                  2.40% VSS, 1.76% VDD   1.92% VSS, 1.75% VDD
Alignment network, worst        1.50                   1.46 (``net2987``)
=============================== ====================== ======================

The worst setup path at SS runs from ``output_stage.advance`` through the line buffer's read logic to
the enable of ``line_buffer.line[1].current_line.read_gate.gate``, which the macro tree clocks early:
+19.97 ps, 0.03 ps under the job's +20 ps target. The launch hangs below ``clknet_3_6_0_clk_regs``,
onto which the tree stage's first pass moved three leaves one by one (``runs/hold_4.rst``).

Own checks:

=========================== ========================================================================
Check                       Result
=========================== ========================================================================
Floorplan and scan targets  pass (utilization 46.8%, SLVT 3.9%)
Scan shift                  passes: 16 chains of 610 to 611 flops, 9,772 scan flops
Four-state run              passes
Alignment network           passes: worst 1.46 (``net2987``) in the 20 longest of 5,654 nets
Hold cells                  passes: 3,641 cells (limit 4,000), 309.0 um2 (limit 320); 2,147
                            ``HB2xp67``, 1,494 ``HB4xp67``
Clock report at the tree    FAILS: ``build/flow/8_cts.odb holds no global routes``. The tree stage
                            now ends with hold repair and legalization after its last clock route,
                            and the database that it writes has no global routes for the report to
                            read. The report did not run
Clock report, routed        passes: worst port register 32.9 ps from the mean
Views check                 passes (setup at SS 19.972 ps, hold 4.017 ps in views and sign-off)
=========================== ========================================================================

``make hold-cells`` by class::

    Scan step, QN to the next flop's SI 390   28.9 um2 on 388 endpoints
    Register to register, no logic      1095  98.4 um2 on 887 endpoints
    Register to register through logic  826   71.4 um2 on 595 endpoints
    Input port to register              816   70.3 um2 on 390 endpoints
    Register to SRAM input              434   32.2 um2 on 432 endpoints
    SRAM output to register             80     7.7 um2 on 80 endpoints

Not done in this run: the wires picture of this layout was not drawn (the README's picture is still
``signoff_7``'s).

Misses
------

- The clock report at the tree could not run on the new tree stage's database (an own check that
  fails). The fix is to route the clock nets globally again at the end of the tree stage, or to point
  the report at a database that holds them; neither was run.
- Setup at SS +19.97 ps against the job's +20 ps.
- Mutants, 23 of 30 (pending row).

So this build does not reach ``signoff_8``'s state (every own check passing), and release 1.1 stays
the release. The release run on this build is ``runs/release_3.rst``.
