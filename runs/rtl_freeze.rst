RTL freeze
==========

The RTL is frozen, its last change being commit c04f6cd. Every change to ``rtl/``, ``models/`` or
``design.json`` needs a reason from a report, a review finding or a failing test, given in its commit
and here.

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

Four changes to ``rtl/`` followed b8563cf, each with its reason in its commit:

======== ============================================================ ===============================
Commit   Change                                                       Reason
======== ============================================================ ===============================
d76d990  STATUS.IDLE counts a current beat held in the input port or  The interface's definition of
         skid register                                                IDLE; the bench's IDLE check
                                                                      failed on the old RTL (seeds 1
                                                                      and 2 of core_reset)
a2b4da8  Alignment selects: an offset per pair and a pair select for  Alignment-network report of
         each half of each pixel slice (126 registers, was 36)        signoff_4: a 56-load select net
                                                                      reached a load at 3.10 times
                                                                      its distance
2274b5e  Alignment selects: each pixel taken before its half          Icarus Verilog could not
                                                                      elaborate the part select (the
                                                                      four-state run failed); Yosys
                                                                      equivalence of the old and new
                                                                      module proved
c04f6cd  Assertions of four internal rules of the specification,      runs/mutants_3.rst; the
         behind ``ifndef SYNTHESIS``                                  synthesized netlist keeps MD5
                                                                      a2afbfb3c275871ad863de7eae602883
======== ============================================================ ===============================

Apart from those, the floorplan, clock tree, routing, constraint and ECO
changes of ``floorplan_back_to_back``, ``cts_3``, ``route_3`` and ``signoff_2`` are in the flow and
the SDC only. The outline at 47% utilization from the measured cell, tap and macro area is in
``doc/spec.rst`` (die 355.32 x 88.83 um, core 351.216 x 84.51 um), and the floorplan is set to it.
