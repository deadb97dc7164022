Hold repair with the platform's hold buffer cells
=================================================

Input: a scratch copy of the build of ``signoff_7`` (commit 3353bc4), in a clone whose clock tree and
global route stages had one line added after their ``set_dont_use``::

    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

``make global_route THREADS=8`` then ran those two stages again from ``7_place.odb``. The change is
not in the flow: it was judged at global route, and the detailed route ran after (below).

Why
---

Hold repair inserted 8,796 of the 61,641 cells of ``signoff_7``, all ``BUFx2_ASAP7_75t_L``
(specification, Hold buffers). The flow bars every cell named ``*xp*``, the platform's own don't-use
pattern, and that bars the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` as well, so hold repair can
only string fast buffers.

Result
------

Counted by instance name (``hold*``) in the stages' databases; slack at SS from the stages' own
reports (placement estimates at the tree stage, global routes at the global route stage):

================================== ======================== ==========================
Figure                             ``signoff_7``            HB cells allowed
================================== ======================== ==========================
Clock tree stage: hold buffers     6,915 BUFx2 (504.1 um2)  3,295 HB4xp67 (336.3 um2)
  in four rounds                   5,834, 586, 272, 223     2,874, 228, 155, 38
  setup, hold after the stage      +19.6 ps, +10.0 ps       +13.4 ps, +10.0 ps
  stage time                       12.6 min                 10.2 min
Global route stage: hold buffers   8,777 (639.8 um2)        4,102 (418.7 um2)
  in two rounds                    1,676, 186               750, 57
  setup, hold after the stage      +28.5 ps, +9.5 ps        +31.4 ps, +11.2 ps
  overflow, global-route wire      0, 520,181 um            0, 504,866 um
  routed nets                      62,540                   57,838
  stage time                       19.4 min                 12.4 min
Cell area after global route       8,566.6 um2              8,247.5 um2 (-3.7%)
================================== ======================== ==========================

Repair chose ``HB4xp67`` for all but two buffers (two SLVT copies). Hold buffers fell by 53% and
their area by 221 um2, the global route's wire by 2.9%, and setup and hold at global route both came
out better.

Detailed route and extraction
-----------------------------

With 0 overflow and setup and hold met at global route, ``make eco THREADS=8`` then ran the detailed
route stage of the same flow on that database (11:31 to 12:14, 43 minutes against 47.9 in
``signoff_7``, peak 22.9 GB): markers 14,830, 1,412, 654, 15, 0. The ECO stage's first report, on
the detailed route's extraction before any edit::

    routed, before the ECO
    worst slack max 29.93
    worst slack min 1.67
    tns max 0.00

with no slew, capacitance or fan-out violator, against +41.76 ps and -3.99 ps in ``signoff_7``. The
ECO's repair then found 2 hold endpoints under its 4 ps margin (worst 1.675 ps, an SI pin) and added
2 cells (19 in ``signoff_7``), with 4 nets to route again, and the two alignment-network nets of
``signoff_7`` (``net3090``, ``net3178``) were listed again. The ECO's route: markers 57, 17, 0
(12:17 to 12:40); its extraction after: setup +29.94 ps, hold +4.98 ps (``signoff_7``: +41.78,
+4.07). The alignment-network report on its ``10_eco.odb``::

    FAIL align-nets: 1 of the 20 longest network nets have a load whose routed path exceeds 1.5 times
    its distance from the driver (worst net3178, path/dist 2.65)

``net3178`` (the select net that kept its guides) did not come under the bound when routed again on
this database, unlike in ``signoff_7`` (1.31), so the ECO stage's reroute along the guides is not a
sure fix for a detailed-routing tree; its figure here was not traced further.

Open
----

- Sign-off was not run on this database. Whether it passes these cells (slew at their outputs, the
  cell rules) and how the 12 ps of setup given up against ``signoff_7`` at extraction (+29.9 against
  +41.8 ps) come out there needs the full flow from a fresh clone; the change goes into the flow only
  with such a run.
