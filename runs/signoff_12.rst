Closure run from a fresh clone of fb1bb6f
=========================================

One `make signoff THREADS=8` in a fresh clone of commit fb1bb6f, with `build/` linked to an empty
folder, on the machine of `signoff_11`, from 00:31:15 to 02:29:20 (1 h 58 min). Commit fb1bb6f has
release 1.2's RTL, constraints and flow, with the own checks `long-stripes` and `register-edges` added
to the make. Proof and simulation jobs of up to 8 threads ran beside it while the clock tree and
routing stages ran. The make exited 0, and sign-off gave SIGNOFF OPEN on the mutants alone, but the
layout is not clean: the ECO stage's route ended with 25 markers that no check stopped on.

Where it parted from signoff_11
-------------------------------

================================ ================================ ==========================================
File                             MD5                              Against `signoff_11`
================================ ================================ ==========================================
`1_synth.v`                      a2afbfb3c275871ad863de7eae602883 same
`6_global_place.odb`             (byte compare)                   same
`7_place.odb`                    6af0387052804262c2f821b9b8754cb7 same
`8_cts.odb`                      5ffb53ffa10813afef9e5462bb914f99 differs (7027bfbe... in `signoff_11`)
`9_global_route.odb`             0e67cbdade7058d92a5af1f1f7dd8336 differs (4121da6b...)
`10_detail_route.odb`            4a3ddc82bcf4f0e793655a32eb018af9 differs
`10_eco.odb`                     4bce570af59a4c353bdd821b8c250d90 differs
`11_final.odb`                   a8119305de706bb5ae4a9a5696c56c98 differs
================================ ================================ ==========================================

The clock tree stage's log is `signoff_11`'s line for line, save the times. Read back in OpenROAD,
both tree databases hold the same instances with the same masters, places and orientations and the
same nets with the same pins, but 8 of the instances (`rebuffer*` and `hold*` cells of the repair)
sit in other slots of the database's instance table. The global route stage's log is again the same,
and so are the guides of every net, but the instance order carries on. The detailed router works in
that order and parted at once (14,530 markers after its first iteration against 14,626), ending
clean after 7 iterations. Which step places instances in other slots, and why it did so in this run
and in none of `signoff_9` to `signoff_11`, was not traced. The jobs that ran beside this one and the
clone's path are the differences we know of, so as far as these four runs show, the flow repeats to
the byte only on a quiet machine.

The ECO stage
-------------

The ECO stage repaired 22 cells (0 resized, against 1 in `signoff_11`), listed 44 nets and
`net3090`, the one alignment net over 1.5, to route again, and guided `net3090` over its pin box across
the tile macros as before. Its first route stopped with DRT-1231 on
`line_buffer.window_current[77]$_DFF_P_/SI`, the stage removed the wires of the 4 nets on that cell,
and the second route ran 61 iterations and ended with 25 markers (`10_eco_drc_2.rpt`)::

    Short          net3090 / VSS and the tile macros, M4, x 102.5 to 126.7 um, y 24.5 um   12
    Metal Spacing  net3090 / VDD, VSS, M5, x 110.4 and 126.6 um                              4
    Cut spacing    net3090 / VSS, V4                                                         1
    Short          _06855_ / net2471 (M3), _06854_ / clknet_leaf_0 (M2), x 147 um            2
    Short          history.fifo.entry[2].gate.enable / net8680, M6, x 235 um                 1
    Spacing, EOL   _14759_ / net8681, M3, x 147.6 um, y 61.2 um                              5

The stage wrote `10_eco.odb` all the same, since it read no count after the route, and the finish,
views and sign-off went on. Sign-off passed it: `routing` reports 0 violations and 0 shorts, `lvs` 0
shorts, and `drc` ran its deck on 65 of 324 windows with 0 markers in the judged rules. The
shorts over the tile macros lie in windows that no draw reaches (`runs/drc_windows_1.rst`), and the
macros are black boxes with only their LEF pins in sign-off's reading. Whether the router's markers
are in the written metal is read in the next section.

Fix: from 25b4869 the detailed route and ECO stages read the router's last count from their own log
and stop on any marker, or on a log without a count. On this run's ECO log the check fails with 25
markers, and it passes on `signoff_11`'s, whose last iteration ends at 0. The flow ran again with it
in `signoff_13`, where both routes end at 0 and the check passes in the stages themselves.

The markers in the written metal
--------------------------------

`scripts/marker_shapes.tcl` reads a routed database and a marker report of the router, and gives for
each marker whether each net that it names has a wire or via on the marker's layer within 0.04 um of
its box (a power net by its special wires, a cell by its outline). Run on this build's `10_eco.odb`
and `10_eco_drc_2.rpt`, it found none of the 25 markers in the database: in each, the net that the
ECO routed again has no shape at the box::

    markers: 25, 0 with a shape of every source at the box, 25 without

`net3090`'s wire crosses the tile pair on M6 at y 24.912 um from x 94.668 to 133.404, and its only M4
and M5 pieces lie outside the macros, while the markers put it on M4 at y 24.48 to 24.50 from x 102.5
to 126.7 and on M5 between the straps at x 110.4 and 126.6. `net8680`, `net8681`, `_06854_` and
`_06855_` have no shape at their markers either. The GDS (`11_final.gds`, read with KLayout's Python
module) agrees where it was read: on M4 between x 97.1 and 130.4 and y 24.45 and 24.53 it holds only
six power via landings, on M5 at x 110.4 to 110.5 and 126.6 to 126.7 only the straps and their vias,
on M6 at the `fifo.entry[2]` marker only that net's wire and via, and on M3 at the `_06855_` marker
one wire. So the router's last count named shapes that it did not write, and the layout that sign-off
passed has no short at those places, which agrees with sign-off's `routing` and `lvs`. The probe was
seen to tell the two cases apart on the release database (`signoff_11`'s build): of the two markers in
`tests/cases/marker_shapes/release_10_eco.rpt`, the one between two tile read-data wires on adjacent
M3 tracks reads as in the metal, and the one that names a third read-data wire past its end as not.
The routing stages still stop on any count: it is the only reading of the routing rules over the
whole die that the flow has, and a stop is then read with this probe.

Figures
-------

Sign-off (`build/signoff-full`, `--record`) gave SIGNOFF OPEN with 27 checks passed and mutants open
at 23 of 30. Against `signoff_11`:

====================================== ================ ================
Figure                                 `signoff_11`     `signoff_12`
====================================== ================ ================
Setup at SS, TT, FF (ps)               +28.16, +169.2,  +21.32, +170.3,
                                       +236.0           +234.4
Hold at SS, TT, FF (ps)                +8.69, +10.26,   +7.35, +8.83,
                                       +4.02            +3.82
Port register skew (ps)                35.0             34.3
Clock pin slew (ps)                    33.4             34.0
Power at TT, workload (mW)             71.21            71.21
Static IR drop on VSS                  1.92%            1.92%
Placed cells, hold cells               56,534, 3,641    56,534, 3,641
Wire length (um)                       398,304          398,340
Router markers after the ECO stage     0                25
====================================== ================ ================

Every own check passed, `long-stripes` and `register-edges` among them, and the alignment network's
worst is 1.45 on `net2987`. `runs/signoff.csv` was not taken from this run, and the release stays
the build of `signoff_10`, which `signoff_11` repeated with a clean ECO route.
