ECO on the routed database, third attempt
=========================================

Input: the routed database and SPEF of ``signoff_4`` (commit f31d64d, ``10_detail_route.odb`` and
``10_detail_route.spef``), copied to a scratch build. The ECO stage (``flow/eco.tcl``) ran alone on
them at 8 threads, at commit 268ba57's version of the stage.

Cause of the persistent markers
-------------------------------

In both earlier attempts (``runs/eco_2.rst``) about 200 M1 and M2 spacing markers stood after the first
iterations and the router then stopped with DRT-1231. This run wrote the markers after each iteration
(``-drc_report_iter_step 1``). With the stage of ``signoff_4``, the 210 markers after iteration 1 were::

    violation type: Metal Spacing
        srcs: net:clknet_0_history.fifo.entry\[10\].entry_clk net:VDD
        bbox = (241.6140, 49.4190) - (241.6500, 49.4370) on Layer M1

========================================================= =======
Sources of the 210 markers after iteration 1               Markers
========================================================= =======
a clock net and VDD or VSS                                183
a clock net and another net                               19
other                                                     8
========================================================= =======

The clock nets are the 77 nets that carry the tree builder's non-default rule (double spacing,
``CTS_NDR_*``). The markers lie across the whole die, not beside the 22 new cells: reading the routed
database back, the router checks the rule's spacing on pin-access vias and wires that its first route
placed by the default rule, and no iteration can move them. Sign-off's DRC of the same database
finds none (``signoff_4``: 0). They kept the router ripping up boxes across the die, and at iteration 2
a box cut ``history.tile_buffer.pair0_data[56]/SE``, whose access points lay outside it, so the router
stopped with DRT-1231 (``Pin history.tile_buffer.pair0_data\[56\]$_DFF_P_/SE does not have access
point``), the same pin as in the closure run.

The stage's route was also changed to read the pin back from the router's log (kept with
``utl::teeStringBegin``) and unroute the nets of that pin's cell; in the first run of this version the
parse found the pin, removed 4 nets' wires and began the second route, which was then stopped to test
the fix of the cause.

Fix
---

The stage takes the non-default rule off every net before its route (77 nets). The clock wires keep
the spacing that they were routed with; only a clock net that the ECO reroutes takes the default rule.
The DRT-1231 retry stays as a fallback (twice on the named pins, then a route of the whole block along
its guides).

Result
------

============================== =================================== ===================================
Figure                         Before the ECO (``signoff_4``)      After the ECO
============================== =================================== ===================================
Edits                          n/a                                 4 slew and 18 hold buffers, 44 nets
Markers by iteration           n/a                                 99, 7, 5, 0 (iterations 0 to 3)
Detailed route                 n/a                                 15 min 13 s, peak 25.0 GB
Setup, SS and FF, extracted    +62.45 ps                           +62.55 ps
Hold, SS and FF, extracted     -3.53 ps (``registers.weight_curve  +1.34 ps
                               [9]/SI``)
Antenna                        0                                   0 (``check_antennas``)
Design area                    n/a                                 15,032 um2, 51% (with the macros)
============================== =================================== ===================================

The extracted figures are the stage's own, from its extraction after the route (the same rules and via
resistances as sign-off). Finish, GDS and a full sign-off run of this database are in
``runs/eco_3_signoff.rst``.
