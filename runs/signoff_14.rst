Closure run of the repeatable clock tree stage, from a fresh clone of 6a523fe
=============================================================================

One ``make signoff THREADS=8`` in a fresh clone of commit 6a523fe at a new path, with ``build/`` linked
to an empty folder, on the machine of ``signoff_11`` to ``signoff_13``, from 06:35:40 to 08:25:42 (1 h
50 min). Commit 6a523fe differs from 2dadfe8 (``signoff_13``) in one place of the flow: the clock tree
stage deletes the old scan step buffers in the order of their names (``runs/repeat_1.rst``). Beside it
ran ``.ci/run`` in another fresh clone of 6a523fe with an empty ``HOME`` (06:37:32 to 06:57:16, 1,184 s,
exit 0, its last step the 42 floorplan checks), and from 07:37:50 a second fresh clone
of 6a523fe at a third path (``signoff_15`` below). The make exited 0.

Databases
---------

================================ ================================ ====================================
File                             MD5                              Against ``signoff_10`` to ``_13``
================================ ================================ ====================================
``1_synth.v``                    a2afbfb3c275871ad863de7eae602883 same
``7_place.odb``                  6af0387052804262c2f821b9b8754cb7 same
``8_cts.odb``                    a7555b8cb31fb3264903d2bea66d6c1d runs h, i and j of ``repeat_1``; same
                                                                  cells, places and nets as
                                                                  ``signoff_11``, 50 slots differ
``9_global_route.odb``           a2aa442d060b5280c83b90cb177ee981 differs
``10_detail_route.odb``          079f5bf624a72edaa93fec6c655e9308 differs
``10_eco.odb``                   3454f5394bf0cfe66698af3c372ec82d differs
``11_final.odb``                 8fe9787f1692f4aadda016fe1faf1040 differs
================================ ================================ ====================================

The global route stage's figures are ``signoff_11``'s: 0 overflow, 1,285 and 9 hold buffers in its two
passes, setup +23.37 ps and hold +4.61 ps at the stage's end. The detailed route ended with 0 markers
(14,578, 1,389, 721, 4, 0 by iteration). The ECO stage added 22 cells (21 hold buffers and 1 buffer),
sized 1, routed 50 nets again, guided ``net3090`` over its pin box as before, and its route ended with
0 markers (81, 17, 0); its extraction read setup +27.39 ps and hold +3.74 ps.

Sign-off
--------

``build/signoff-full`` with ``--record``::

    OPEN  mutants      1 of 2 items passed, 730 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================== ===================== =====================
Figure                             ``signoff_11``        ``signoff_14``
================================== ===================== =====================
Setup at SS, TT, FF (ps)           +28.16, +169.20,      +27.39, +168.23,
                                   +236.04               +236.55
Hold at SS, TT, FF (ps)            +8.69, +10.26, +4.02  +8.45, +9.43, +3.74
Setup, shift at SS (ps)            +851.5                +851.3
Port register skew, SS TT FF (ps)  35.0, 32.9, 31.7      34.2, 32.1, 31.2
Clock pin slew at TT (ps)          33.4                  33.7
Slew, SS TT FF (ps)                281.5, 255.1, 266.7   280.5, 272.6, 286.2
Static drop, VSS and VDD           1.92%, 1.75%          1.91%, 1.75%
Power at TT, workload (mW)         71.21                 71.21
Placed cells, cell area (um2)      56,534, 8,242.2       56,534, 8,242.2
Wire length (um)                   398,304               398,285
DRC markers in judged rules        0                     0
================================== ===================== =====================

The record's comparison is not applicable in a ``--record`` run; the file that it wrote differs from
the committed ``runs/signoff.csv`` in setup, hold, power and wire length by the amounts above, and was
not committed, since release 1.2 stays the release (below).

Own checks
----------

All pass: 42 floorplan checks (utilization 46.8%, SLVT 3.9%), scan shift on 16 chains of 610 to 611
flops, the four-state run, ``long-stripes`` (7 runs), ``register-edges`` (11 reads), the alignment
network (worst 1.44 on ``net2987``), ``make hold-cells`` (3,641 cells in 309.0 um2), the clock report at
the tree (worst port register 30.7 ps at SS on the report's global route, as before) and routed
(34.2 ps at SS), and the views check (27.395 and 3.743 ps in the views and in sign-off).

The hold work's own targets hold here too: 3,641 hold cells in 309.0 um2 (at most 4,000 and 320),
71.21 mW at TT (at most 72.21), setup at SS +27.39 ps (at least +20), hold at least 0 in both modes at
every corner.

The routed signal wires are in ``runs/signoff_14_wires.png`` (``make wires-picture``).

signoff_15: a second clone
--------------------------

A second ``make signoff THREADS=8`` of 6a523fe in a fresh clone at a third path started at 07:37:50,
with ``signoff_14``'s views, sign-off and own checks running beside it, and was stopped at 08:52 after
its finish stage, to land between runs; its views, sign-off and own checks did not run. Its
databases, compared as they were written:

================================ ================================
File                             Against ``signoff_14``
================================ ================================
``8_cts.odb``                    same (a7555b8c)
``9_global_route.odb``           same (a2aa442d)
``10_detail_route.odb``          same (079f5bf6)
``10_eco.odb``                   same (3454f539), route ends
                                 with 0 markers
``11_final.odb``                 same (8fe9787f)
================================ ================================

Release
-------

This build meets every target of the README's table that ``signoff_10`` meets, with sign-off open on
the mutants alone. It was not made a release in this run: the integration note's figures (clock
arrivals, port slack by mode and corner, worst paths, the driver study of ``runs/views_2.rst``) were read
from release 1.2's views and would have to be read again from these, and ``signoff run --release`` was
not run on this build. Release 1.2 therefore stays the release. Its layout is what the flow before
6a523fe wrote in four of the eight plain runs of ``runs/repeat_1.rst``; the flow from 6a523fe writes
this build's layout instead.
