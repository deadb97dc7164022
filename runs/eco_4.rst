ECO stage: the alignment network's detoured nets routed again
=============================================================

Input: the databases of ``signoff_6`` (commit c8c1ce5), in scratch copies of its build.

Why
---

The alignment-network report of ``signoff_6`` failed on 2 of its 20 longest nets::

    net3090      place3091/Y -> _63076_/A path 91.41 um, distance 49.08 um, path/dist 1.86
    net3178      place3179/Y -> _60773_/B path 8.25 um, distance 3.05 um, path/dist 2.71

``net3178`` is a select net of 50 loads. Its driver sits at (92.89, 25.16) and three loads 3 to 4 um
away at y 27.1 to 27.4; the detailed route of the whole block left the driver westwards to x 89.7,
climbed through the loads there and came back east, joining the three one after another. The global
route's guides held a direct M2 path. ``net3090`` crosses tile macros 0 and 1 on an M6 row at y 15.3,
9 um below its driver, in the guides themselves.

Trial: the two nets alone
-------------------------

On ``10_eco.odb`` of ``signoff_6``, the wires of the two nets were destroyed, their guides kept, and
``detailed_route`` ran on the block at 6 threads (26 minutes, 31 markers after the first iteration and
0 after the second)::

    net3090    place3091/Y -> _63076_/A  path 91.73 um, distance 49.08 um, path/dist 1.87
    net3178    place3179/Y -> _88491_/B  path 6.10 um, distance 4.67 um, path/dist 1.31

Routed alone on the finished block, ``net3178`` met the bound; ``net3090`` followed its guides again.

Change
------

The ECO stage runs the project's alignment-network report (``scripts/align_nets.tcl``, which now
writes the names of the nets over the bound when ``ALIGN_LIST`` is set) on the detailed route's
database, and each net that it lists loses its wires and routes again with the ECO's own nets. The
stage fails if the report writes no complete list. The stage key includes the report's script.

Run: the ECO stage and what follows on ``signoff_6``'s build
------------------------------------------------------------

The change (fc3ffd5) was copied into a clone whose build is a copy of ``signoff_6``'s, and ``make
signoff THREADS=8`` there found only the ECO stage's key changed. It ran the ECO stage and everything
after it, 05:31 to 06:33: a restart on the same build, not a fresh-clone run.

The ECO stage: the report listed ``net3090`` and ``net3178``; 19 hold buffers and 38 changed nets as in
``signoff_6``; markers 41, 5, 4, 0; setup +41.78 ps and hold +4.07 ps by the stage's extraction, as
before; 23 minutes, peak 24.6 GB. The alignment-network report on the result::

    net3090      place3091/Y -> _63076_/A path 91.73 um, distance 49.08 um, path/dist 1.87
    net3178      place3179/Y -> _88491_/B path 6.10 um, distance 4.67 um, path/dist 1.31
    FAIL align-nets: 1 of the 20 longest network nets have a load whose routed path exceeds 1.5 times
    its distance from the driver (worst net3090, path/dist 1.87)

Its sign-off::

    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================ ======================================== ===========================
Figure                           This run                                 ``signoff_6``
================================ ======================================== ===========================
Setup, func                      +34.7 ps at SS, +162.3 at TT, +227.6 at  +36.2, +161.2, +227.6
                                 FF (SS: ``hist_tready`` to
                                 ``output_stage.hist_tuser``, 1.4 ps
                                 later on the same path)
Hold                             +7.3 ps at SS, +5.2 at TT, +4.1 at FF    the same
Port register skew               32.1 ps at SS                            32.1
Clock pin slew at TT             33.7 ps                                  33.7
IR drop, power                   2.40%, 72.21 mW                          2.40%, 72.21 mW
Cells, wire                      61,641, 417,985 um                       61,641, 417,984 um
================================ ======================================== ===========================

Own checks: floorplan, scan shift and four-state pass; the alignment network fails on ``net3090``
alone.

Open: ``net3090``'s detour lies in its global-route guides (an M6 row over tile macros 0 and 1, 9 um
below its driver). Routing it again along the same guides changes nothing; a fix needs the global
route to find it a nearer row, or fewer nets crossing the macros.
