Closure run of release 1.4: the sizing-only ECO stage on signoff_17's routed database
=====================================================================================

One ``make signoff THREADS=8`` in a clone of commit 8f9c485, from 00:15:10 to 01:10:06 (55 min), in a
build folder copied from ``signoff_17``'s. Commit 8f9c485 differs from 796e01b, which ``signoff_17``
built, only in the ECO stage and in files that no stage reads (records, documents and the testbench).
Make therefore kept ``signoff_17``'s databases from synthesis to the detailed route, whose stage keys
were unchanged, and ran the ECO stage, the finish stage, the GDS, the hand-off views, the sign-off run
with ``--record`` and the own checks. The make exited 0.

The ECO stage
-------------

It reads the detailed route stage's SPEF before the SDC, so that the port budgets' reference register
is chosen on extracted wires as in sign-off, repairs setup with a 23 ps margin, and repairs setup by
sizing and threshold voltage swaps alone (``runs/signoff_17.rst``, ``runs/eco_7.rst``)::

    routed, before the ECO
    worst slack max 16.58
    worst slack min 0.84
        final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   26.334 | ... history.vector.treq_register\[30\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO: the detailed route ends with 0 markers
    routed, after the ECO
    worst slack max 26.24
    worst slack min 3.99

Sign-off
--------

``build/signoff-full`` with ``--record`` (its figures are ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 287 s
    OPEN  mutants      1 of 2 items passed, 889 s
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================= ============================= ===================================
Figure                            ``signoff_16`` (release 1.3)  ``signoff_18`` (release 1.4)
================================= ============================= ===================================
Setup, func, SS / TT / FF         +27.395 / +168.232 / +236.547 +25.318 / +149.789 / +216.231
Hold, func, SS / TT / FF          +8.451 / +9.431 / +3.743      +17.306 / +10.690 / +3.985
Setup, shift, SS                  +851.293                      +857.273
Port register skew, SS / TT / FF  34.2 / 32.1 / 31.2 ps         34.2 / 27.6 / 24.6 ps
Clock pin slew at TT              33.7 ps                       43.0 ps
Slew, SS / TT / FF                280.5 / 272.6 / 286.2 ps      302.3 / 281.1 / 293.1 ps
Static drop, VSS / VDD            1.91% / 1.75%                 2.71% (19.0 mV) / 1.82%
Power at TT, workload             71.21 mW                      71.14 mW (40.40 macros, 9.52 clock)
Synthesized cells                 51,729                        51,908
Placed cells, cell area           56,534, 8,242 um2             56,435, 8,241 um2
Hold cells                        3,641 in 309.0 um2            3,384 in 286.9 um2
Wire                              398,285 um                    397,066 um
Mutants caught                    23 of 30 (18 of 20)           23 of 30 (19 of 20)
================================= ============================= ===================================

Hold is met at every corner and in both modes with the macros' hold times derated to 55 ps, and
setup at SS meets the hold work's own target of +20 ps. The worst setup path at SS runs from the
input ``treq_ready`` to ``history.vector.treq_register[30]``, and the worst hold at FF from
``compare.compare_curve[111]`` to ``blend.curve[111]``. The worst hold at a tile macro's write data,
read as in ``runs/signoff_17.rst`` on this build with sign-off's FF parasitics, is +6.35 ps from
``history.tile_buffer.pair_entry[0].data[33]`` with a library hold time of 55.00 ps, and +11.35 ps with
the early check derate set back to 1.00 in the same session.

The drop on VSS, 2.71% at ``clkbuf_3_4_0_clk_regs`` in the top row just east of tile pair 0, and the
clock pin slew are ``signoff_17``'s, since the ECO stage moves no clock buffer. In sign-off's
``ir/VSS.voltage.csv`` the 14 pins that drop more than 15 mV all lie in the top row at y 86.4 um,
between x 132.57 um, where the row starts beside tile macro 1, and x 135.03 um. Three register tree
buffers (``clkbuf_3_4_0_clk_regs``, ``clkbuf_3_5_0_clk_regs``, ``clkbuf_5_19_0_clk_regs``), the SRAM
clock buffer ``sram_clock_14626`` and hold buffers sit there. The row's rail has no via stack west of
them, since the macro ends it, and its first stack to the straps lies at x 137.3 um
(``ir/VSS.current.csv``), so their current is fed from one side. The flow does not place clock
buffers with respect to the grid, and nothing was changed for it. The clock report at the
tree reads a worst port register of 50.2 ps at SS on its global route (``history.tile_buffer.skid_data[125]``
behind the skid register's clock gate), against 30.7 ps for release 1.3. Sign-off's routed port
register skew, 34.2 ps against 44.45, passes.

Own checks
----------

All pass: 42 floorplan checks (utilization 46.9% placed, SLVT 3.6% of 55,067 cells), scan shift on 16
chains of 611 to 612 flops (9,784 scan flops), the four-state run, ``long-stripes`` (7 runs),
``register-edges`` (11 reads), the alignment network (worst 1.37 on ``select_split_86292``),
``make hold-cells`` (3,384 cells in 286.9 um2: 2,005 ``HB2xp67``, 1,379 ``HB4xp67``), the clock report
at the tree and routed, and the views check (25.318 and 3.985 ps in the views and in sign-off).

``runs/signoff_18_wires.png`` is ``make wires-picture`` on this build's ``11_final.odb``.

Release
-------

This build is release 1.4 (``runs/release_7.rst``). Its databases up to the detailed route are those
of the fresh clone ``signoff_17``. The fresh clone ``signoff_19`` of 8f9c485 builds every stage again
(``runs/signoff_19.rst``).
