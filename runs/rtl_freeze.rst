RTL freeze
==========

The RTL is frozen at commit b8563cf. Every later change to ``rtl/``, ``models/`` or ``design.json``
needs a reason from a report, a review finding or a failing test, given in its commit and here.

The first freeze was declared at 49cfe56 (``runs/place_3.rst``). Two changes followed, each for a
failing check:

======== ============================================================ ===============================
Commit   Change                                                       Reason
======== ============================================================ ===============================
43c406f  Output flags load as 0 without a beat; scan stitching        Four-state check: disp_ and
         removes the whole tie chain behind each scan_out             hist_ tuser and tlast unknown
                                                                      from reset to the first beat;
                                                                      scan shift check: a second
                                                                      driver on every scan_out
b8563cf  Blend: the curve index is registered apart from the curve    Blend stage 1 missed setup by
         read (latency 45 to 46 cycles)                               103 ps at placement with the
                                                                      upright tile macros (place_5)
======== ============================================================ ===============================

No RTL change has been made since b8563cf: the floorplan, clock tree, routing, constraint and ECO
changes of ``floorplan_back_to_back``, ``cts_3``, ``route_3`` and ``signoff_2`` are in the flow and
the SDC only. The outline at 47% utilization from the measured cell, tap and macro area is in
``doc/spec.rst`` (die 355.32 x 88.83 um, core 351.216 x 84.51 um), and the floorplan is set to it.
