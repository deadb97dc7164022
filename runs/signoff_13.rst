Closure run from a fresh clone of 2dadfe8 on a quiet machine
============================================================

One ``make signoff THREADS=8`` in a fresh clone of commit 2dadfe8, with ``build/`` linked to an empty
folder, on the machine of ``signoff_11`` and ``signoff_12``, from 03:50:29 to 05:42:20 (1 h 52 min).
The clone stood at ``signoff_11``'s path, and nothing else ran on the machine up to the end of the
global route stage. Beside the detailed route ran a mutation check of four jobs (``runs/mutants_7.rst``)
and a one-thread run of the clock tree stage (``runs/repeat_1.rst``, run t1), and beside the ECO stage
and the finish single-thread OpenROAD and KLayout reads of other builds (``runs/signoff_12.rst``, The
markers in the written metal). Commit 2dadfe8 has release 1.2's
RTL, constraints and flow with the routing stages' stop on router markers (25b4869) and the own checks
``long-stripes`` and ``register-edges``. The make exited 0.

Every database came out byte for byte as in ``signoff_10`` and ``signoff_11``:

================================ ================================ ===================================
File                             MD5                              As
================================ ================================ ===================================
``1_synth.v``                    a2afbfb3c275871ad863de7eae602883 ``signoff_8`` to ``signoff_12``
``7_place.odb``                  6af0387052804262c2f821b9b8754cb7 ``signoff_8`` to ``signoff_12``
``8_cts.odb``                    7027bfbef451ea39174935fe99656bdc ``signoff_9`` to ``signoff_11``
``9_global_route.odb``           4121da6bb39134a7e26ceb0adcc19588 ``signoff_9`` to ``signoff_11``
``10_detail_route.odb``          5e98113966ad4b8bce7b2671a0571172 ``signoff_11``
``10_eco.odb``                   f4f1713e927fba42e7e5cd918b794cc5 ``eco_6``, ``signoff_10``, ``signoff_11``
``11_final.odb``                 9d7f0cbe1bd53236e9c70e39ca9dc509 ``signoff_11``
================================ ================================ ===================================

The GDS differs from ``signoff_11``'s in its MD5; it was not compared shape by shape.

=================== ======== ==================================================================
Stage               Ends at  Result
=================== ======== ==================================================================
Synthesis to place  04:00    as ``signoff_11``
Clock tree          04:11    as ``signoff_11``
Global route        04:22    as ``signoff_11``: 0 overflow
Detailed route      04:52    0 markers (14,626, 1,343, 647, 12, 2, 2, 0 by iteration); the
                             stage's own line: "detailed route: the detailed route ends with
                             0 markers"
ECO                 05:10    as ``signoff_11``: 22 cells added, 1 resized, 50 nets routed
                             again, ``net3090`` guided over its pin box; "ECO: the detailed
                             route ends with 0 markers"
Finish, GDS, views  05:17    56,534 placed cells
Sign-off            05:30    SIGNOFF OPEN (mutants only)
Own checks          05:42    all pass
=================== ======== ==================================================================

Sign-off (``build/signoff-full``, with ``--record``), whose record left ``runs/signoff.csv`` unchanged::

    OPEN  mutants      1 of 2 items passed, 734 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Of the 94 figures in ``report.json``, every one but the RTL simulation's time equals ``signoff_11``'s:
setup +28.161 ps and hold +4.017 ps, port register skew 35.0 ps, clock pin slew 33.4 ps, 71.21 mW at
TT on the workload, 1.92% static drop on ``VSS``, 0 router markers.

The own checks repeat ``signoff_11``'s lines: 42 floorplan checks, scan shift on 16 chains of 610 to
611 flops, the four-state run, ``long-stripes`` (7 runs), ``register-edges`` (11 reads), the alignment
network (worst 1.46 on ``net2987``), ``make hold-cells`` (3,641 cells, 309.0 um2), the clock reports at
the tree and routed, and the views check (28.161 and 4.017 ps in the views and in sign-off).

What this run shows
-------------------

The flow of the current commit builds release 1.2's layout again, and the stop on router markers
passes in both routing stages, where it reads the router's count from the stage's own log. With
``signoff_10`` and ``signoff_11``, three runs on two machines have now written the same databases.
``signoff_12`` parted from them at the clock tree stage, and the cause turned out to lie neither in
the jobs beside it nor in its path but in an order that changed from process to process
(``runs/repeat_1.rst``).
