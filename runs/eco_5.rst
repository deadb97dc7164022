ECO stage: guides over the pin box for alignment connections across the tile macros
====================================================================================

Input: the databases of ``signoff_6`` after the ECO stage of fc3ffd5 (the build of ``eco_4``), in
scratch copies of that build. Both trials below ran ``make signoff THREADS=8`` in a clone whose build
was such a copy, so that only the ECO stage's key had changed and the run started there: restarts on
the same detailed route, not fresh-clone runs.

Why
---

After ``eco_4`` the alignment-network report failed on one net::

    net3090      place3091/Y -> _63076_/A path 91.73 um, distance 49.08 um, path/dist 1.87

``net3090`` runs from a driver at (90.88, 33.62) to three loads west of tile macros 0 and 1 and four
loads east of them (x 133.5 to 137.3, y 24.5 to 36.3). Its global-route guides cross the macros on an
M6 row at y 14.8 to 15.4, and the detailed route follows them whether the net is routed alone or with
the whole block (``eco_4``).

The global router counted the M6 rows over the macros as full (route_5). The routed database of
``eco_4`` (``11_final.odb``) says otherwise: of the 328 M6 tracks between y 14 and 38 that are clear of
the power straps, 169 carry no wire at all between x 91 and 137, the net's whole span, with 4 to 10
such tracks in every micrometre of height (a count of M6 wire segments by track; the script was a
scratch script and is not in the repository).

Trial 1: every listed net guided over its pin box
-------------------------------------------------

Each net that the report lists keeps its M1 guides at the pins, and its other guides give way to one
box on each of M2 to M6: the box around its pins, widened to whole global-route cells::

    ECO: alignment net net3090 guided over its pin box (86.07 23.94) - (137.37 36.48) on M2 to M6
    ECO: alignment net net3178 guided over its pin box (77.52 24.51) - (142.50 27.93) on M2 to M6

The ECO's route: markers 102, 41, 4, 0; wire 417,967 um. The report on ``10_eco.odb``::

    net3178          50     87.01    67.45        1.29     8.32     3.05      2.73  place3179/Y -> _60773_/B
    FAIL align-nets: 1 of the 20 longest network nets have a load whose routed path exceeds 1.5 times
    its distance from the driver (worst net3178, path/dist 2.73)

``net3090`` left the 20 longest nets (77.6 um routed; its worst load 1.47, ``_61716_/A``), but the
select net ``net3178``, whose failing load lies 3.05 um from its driver, went back to the chain
through its near loads that ``signoff_6`` had (2.73); along its own guides, in ``eco_4``, it met the
bound (1.31).

Change
------

The report's list for the ECO stage names each connection over the bound (net, driver pin, load
pin). A listed net gets the box guides only if one of its connections over the bound crosses a tile
macro (the macros run the full height of the core, so this is an overlap in x); the others keep
their guides and are routed again as in ``eco_4``. The stage fails on an unreadable line, a pin that
is not in the database, a net without M1 guides at its pins or a count of tile macros other than
four. The alignment check cases now also require the detour case's list to name its connection and
end with its closing line; a list in the former one-name format fails that grep.

Trial 2: the change
-------------------

::

    ECO: 2 alignment-network nets over 1.5, 2 of them to route again
    ECO: alignment net net3090 crosses a tile macro, guided over its pin box (86.07 23.94) - (137.37 36.48) on M2 to M6
    ECO: alignment net net3178 keeps its guides (no connection over the bound across a tile macro)

The ECO's route: markers 77, 22, 4, 0; wire 417,966 um; setup +41.78 ps and hold +4.07 ps by the
stage's extraction, as in ``eco_4``; 24 minutes at 8 threads. The report on ``10_eco.odb``::

    net3178          50     87.40    67.45        1.30     6.10     4.67      1.31  place3179/Y -> _88491_/B
    net3186          36     80.91    60.29        1.34     6.28     4.20      1.50  place3187/Y -> _61720_/A2
    PASS align-nets: in the 20 longest of 5645 alignment network nets, no load's routed path exceeds
    1.5 times its distance from the driver (worst path/dist 1.50, net3186)

``net3090`` is 77.6 um long, its worst load at 1.47 (``_61716_/A``, 17.58 um for 11.95). ``net3186``
reads 1.50 rounded (6.28 um for 4.20, 1.495) and is unchanged from ``signoff_6``.

================================ ================ ================ ================
Figure                           ``eco_4``        trial 1          trial 2
================================ ================ ================ ================
Longest 20 over 1.5              1 (net3090 1.87) 1 (net3178 2.73) 0 (worst 1.50)
net3090 worst load               1.87             1.47             1.47
net3178 worst load               1.31             2.73             1.31
ECO route markers by iteration   41, 5, 4, 0      102, 41, 4, 0    77, 22, 4, 0
Wire (um)                        417,984          417,967          417,966
================================ ================ ================ ================

Trial 2 went on through the finish stage, the views, sign-off and the own checks: SIGNOFF OPEN with
the mutants alone open (setup +34.7 ps at SS, hold +4.1 ps at FF), every own check passing, and the
make exited 0. The result from a fresh clone is ``signoff_7``.
