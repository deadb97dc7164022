Closure run of the register restart fix and the derated macro hold checks
=========================================================================

One ``make signoff THREADS=8`` in a fresh clone of commit 796e01b, with ``build/`` linked to an empty
folder on a new machine, from 21:41:50 to 23:42:52 (2 h 1 min, with a CI run of ``.ci/run`` beside it
for 27 minutes). Commit 796e01b changes two stage inputs against release 1.3: the register block
(``runs/restart_1.rst``) and the SDC, which now derates the SRAM macros' hold times by 10%
(``set_timing_derate -early 1.10 -cell_check``). Every stage therefore ran again from synthesis. The
make exited 0.

Derated macro hold
------------------

Release 1.3's constraints derated the macros' arcs both ways and their setup time, but not their hold
time, so every hold check at a macro pin took the typical view's 50 ps at SS and FF. With the derate
the flow's hold repair sees 55 ps, and sign-off does too. On this run's routed database, with
sign-off's FF parasitics, the worst hold at a tile macro's write data reads (OpenROAD,
``report_checks -path_delay min`` to the 512 ``wd_in`` pins of the four tile macros)::

    Startpoint: history.tile_buffer.pair_entry[0].data[33]$_DFF_P_
    Endpoint: history.tile_buffer.bank[0].sram.macro
      55.00  278.86   library hold time
               6.35   slack (MET)

and, with the early check derate set back to 1.00 in the same session, 50.00 ps and +11.35 ps. The
hold cell trace (``make hold-cells``) gives a median hold time of 55.0 ps on its 295 register to SRAM
endpoints. Hold repair took 1,363 and 16 cells at the clock tree, 1,985 and 12 at global route and 8
in the ECO, and the block ends with 3,384 hold cells in 286.9 um2 (2,005 ``HB2xp67``, 1,379
``HB4xp67``), against 3,641 in 309.0 um2 in ``signoff_16``.

Synthesis
---------

The synthesized netlist has 51,908 cells and 9,788 flops, against 51,729 and 9,776 for release 1.3.
Four flops are the fix's (``answered``, its two synchronizer stages and ``write_unanswered``). The
other eight are bit 0 of ``history.vector.slot_side`` for slots 40 to 47, which Yosys merged with other
flops in release 1.3's netlist and keeps in this one. Sign-off's equivalence passes on the new netlist.

Sign-off
--------

``build/signoff-full`` with ``--record``::

    OPEN  mutants      1 of 2 items passed, 780 s
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================= ============================= =============================
Figure                            ``signoff_16`` (release 1.3)  ``signoff_17``
================================= ============================= =============================
Setup, func, SS / TT / FF         +27.395 / +168.232 / +236.547 +15.562 / +139.923 / +203.552
Hold, func, SS / TT / FF          +8.451 / +9.431 / +3.743      +17.306 / +10.691 / +3.987
Setup, shift, SS                  +851.293                      +857.273
Port register skew, SS / TT / FF  34.2 / 32.1 / 31.2 ps         34.2 / 27.6 / 24.6 ps
Clock pin slew at TT              33.7 ps                       43.0 ps
Static drop, VSS / VDD            1.91% / 1.75%                 2.71% / 1.82%
Power at TT, workload             71.21 mW                      71.14 mW
Placed cells                      56,534                        56,435
Wire                              398,285 um                    397,067 um
Mutants caught                    23 of 30 (18 of 20)           23 of 30 (19 of 20)
================================= ============================= =============================

Hold is met at every corner and in both modes with the derated macro checks. The worst setup path at
SS misses the hold work's own target of +20 ps. It runs from ``hist_tready`` through three hold
buffers to ``output_stage.hist_tdata[24]``::

    Startpoint: hist_tready (input port clocked by clk)
    Endpoint: output_stage.hist_tdata[24]$_DFFE_PP_
      0.6700  0.4159 ^ compare.compare_curve[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4000  0.8159 v input external delay
                       0.0156   slack (MET)

The ECO stage saw +22.49 ps as its worst. It read the SDC before the detailed route's SPEF, so the
port budgets' reference register was chosen on unextracted wires: ``history.fifo.head_data[11]`` at
403.12 ps, against sign-off's ``compare.compare_curve[114]`` at 415.94 ps. A session with SS alone
gives the path +28.38 ps with the SDC read first and +15.56 ps, sign-off's figure, with the SPEF read
first. With both corners loaded and the SPEF first, the reference is
``history.vector.stripe_column[4]`` at 413.63 ps and the path reads +17.87 ps. The ECO stage of
e48c50f reads the SPEF first and repairs setup with 2 ps more margin (``runs/eco_7.rst``), and from
8f9c485 its setup repair only sizes cells and swaps their threshold voltage.

The drop on VSS rose from 1.91% to 2.71% (19.0 mV), at ``clkbuf_3_4_0_clk_regs`` (133.056, 86.4), a
register tree buffer in the top row just east of tile pair 0 (``runs/signoff_18.rst`` reads the
sign-off drop files). The clock pin slew at TT rose from 33.7 to 43.0 ps, at
``blend.lane[3].index_current[7]``.

Own checks
----------

All pass: 42 floorplan checks (utilization 46.9%, SLVT 3.6% of 55,067 cells), scan shift on 16 chains
of 611 to 612 flops (9,784 scan flops), the four-state run, ``long-stripes`` (7 runs),
``register-edges`` (11 reads), the alignment network (worst 1.37 on ``select_split_86292``),
``make hold-cells`` (above), the clock report at the tree (worst port register 41.3 ps at SS on the
report's global route) and routed (34.2 ps at SS), and the views check (15.562 and 3.987 ps in the
views and in sign-off).

Not done
--------

This build is not a release. The ECO stage of 8f9c485 runs on a copy of this build from its
``10_detail_route.odb``.
