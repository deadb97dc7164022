Closure run from a fresh clone of 336f6f2 on another machine
============================================================

One ``make signoff THREADS=8`` in a fresh clone of commit 336f6f2, with ``build/`` linked to an empty
folder, on a machine other than the one of ``signoff_10``, from 19:24:55 to 21:05:32 (1 h 41 min).
Commit 336f6f2 differs from 0c25e4b, the commit of release 1.2, only in ``README.md``, ``doc/`` and
``runs/``, so this run builds release 1.2 again. The make exited 0.

Every database came out byte for byte as in ``signoff_10``:

================================ ================================ ===================================
File                             MD5                              As
================================ ================================ ===================================
``1_synth.v``                    a2afbfb3c275871ad863de7eae602883 ``signoff_8`` to ``signoff_10``
``7_place.odb``                  6af0387052804262c2f821b9b8754cb7 ``signoff_8`` to ``signoff_10``
``8_cts.odb``                    7027bfbef451ea39174935fe99656bdc ``signoff_9``, ``signoff_10``
``9_global_route.odb``           4121da6bb39134a7e26ceb0adcc19588 ``signoff_9``, ``signoff_10``
``10_eco.odb``                   f4f1713e927fba42e7e5cd918b794cc5 ``eco_6``, ``signoff_10``
``10_detail_route.odb``          5e98113966ad4b8bce7b2671a0571172 not recorded for ``signoff_10``
``11_final.odb``                 9d7f0cbe1bd53236e9c70e39ca9dc509 not recorded for ``signoff_10``
================================ ================================ ===================================

``signoff_8`` wrote a different global-route database than ``signoff_7`` on another machine
(``runs/signoff_8.rst``). Here the flow of the hold work repeated to the byte across two machines.

=================== ======== ==================================================================
Stage               Ends at  Result
=================== ======== ==================================================================
Synthesis to place  19:32    as ``signoff_10``
Clock tree          19:41    as ``signoff_10``
Global route        19:52    as ``signoff_10``: 0 overflow
Detailed route      20:20    0 markers (14,626, 1,343, 647, 12, 2, 2, 0 by iteration)
ECO                 20:36    as ``signoff_10``: one cell sized up (``_76290_``), 21 hold cells and
                             1 slew buffer, 50 nets routed again
Finish, GDS, views  20:44    56,534 placed cells, 8,242 um2 of cells
Sign-off            20:55    SIGNOFF OPEN (mutants only)
Own checks          21:05    all pass
=================== ======== ==================================================================

Sign-off (``build/signoff-full``, with ``--record``), whose record left ``runs/signoff.csv`` unchanged::

    OPEN  mutants      1 of 2 items passed, 666 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every figure of ``report.json`` is ``signoff_10``'s: setup +28.161, +169.197 and +236.040 ps and hold
+8.689, +10.256 and +4.017 ps at SS, TT and FF in both modes (shift setup +851.483 ps at SS), port
register skew 35.0 ps, clock pin slew 33.4 ps, 71.21 mW at TT on the workload (40.40 mW in the macros,
9.54 mW in the clock), static IR drop 1.92% (13.4 mV) on ``VSS`` and 1.75% (12.3 mV) on ``VDD``, wire
398,304 um, 0 router markers and 0 DRC markers in the judged rules.

The own checks repeat ``signoff_10``'s lines: 42 floorplan checks pass (utilization 46.8%, SLVT 3.9%),
scan shift passes on 16 chains of 610 to 611 flops, the four-state run passes, the alignment network's
worst is 1.46 on ``net2987``, ``make hold-cells`` passes with 3,641 cells in 309.0 um2, the clock report
at the tree (worst port register 30.7 ps at SS) and routed (35.0 ps) pass, and the views check passes
with 28.161 and 4.017 ps in the views and in sign-off.

The release run on this build is ``runs/release_5.rst``. The integration note reads its figures from
this run's views (``doc/integration.rst``), and the trace of the global route stage's hold cells ran on
this run's placement (``runs/hold_5.rst``).

DRC on further windows
----------------------

Sign-off's DRC deck runs on 65 of the die's 324 windows of a run's draw, and ``--seed`` draws others.
``signoff run signoff/sru.toml --only drc --seed N`` ran on this build for seeds 2 to 9, each with its
own ``--out``, from 21:28 to 21:54 (seeds 2 to 5 at ``-j 7``, two at a time, and 6 to 9 at ``-j 3``, four
at a time). Every draw passes, with 0 markers in the judged rules:

============ ============ ================================================
Draw         Windows      Markers in rules that stock blocks break too
============ ============ ================================================
sign-off run 65           26,566 in 17 rules
seed 2       65           28,462 in 16 rules
seed 3       65           28,587 in 15 rules
seed 4       65           30,193 in 17 rules
seed 5       65           30,441 in 17 rules
seed 6       65           29,057 in 17 rules
seed 7       65           30,158 in 18 rules
seed 8       65           29,464 in 17 rules
seed 9       65           27,292 in 17 rules
============ ============ ================================================

Sign-off does not name the windows that it draws. Placed on a grid of 36 by 9 by the centre of the
cells in each window's GDS, the nine draws cover about 210 of the 324 windows, some more than once.
That count is a reading of the window files made here, not a sign-off figure, and the other windows
were not run.
