Hold repair with the platform's hold buffer cells
=================================================

Input: a scratch copy of the build of ``signoff_7`` (commit 3353bc4), in a clone whose clock tree and
global route stages had one line added after their ``set_dont_use``::

    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

``make global_route THREADS=8`` then ran those two stages again from ``7_place.odb``. The change is
not in the flow: it was judged at global route only (see below for what ran after).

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

Open
----

- Detailed routing, the ECO stage and sign-off were not part of this judgement. Whether extraction
  reads these cells' hold as the global route did (the margins of the specification were derived on
  ``BUFx2`` chains), and whether sign-off passes them (slew on their outputs, the cell rules), needs
  the full flow from a fresh clone; the change goes into the flow only with such a run.
