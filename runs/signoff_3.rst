Second pass: routed block and full sign-off
===========================================

The second pass ran in a fresh clone whose ``build/`` began empty, with 8 threads, as
``make detail_route`` and then ``make signoff``. The first ``make detail_route`` invocations were
stopped or failed at global placement (an output port among a register's endpoints, fixed in
1914345) and in the clock tree stage (for a change to the global route stage); the stages that ran
later all come from commit a4fce5a, whose flow is that of HEAD, and the stages before them from the
same content (content keys). Its changes against ``route_3``: the shift SDC leaves hold out of
reg_clk-to-clk D-pin paths, all reg_clk flops lead chain 0, M7 straps every 20 um, and setup is
repaired at global route with 25 ps of margin.

.. image:: route_4_wires.png

=============================== ========================= =========================================
Stage                           Figure                    Tool lines
=============================== ========================= =========================================
Placement                       setup +58.1 ps            50,461 cells, 46.6% utilization; scan
                                                          flops 78 on reg_clk, 9,604 on clk
Clock tree                      setup +11.06 ps,          6,726 hold buffers; leaf hops 6,153 to
                                hold +2.93 ps             1,532
Global route, after two rounds  setup +24.82 ps,          overflow 0; 435 more hold buffers
                                hold +7.85 ps
Detailed route                  0 violations              396,317 um, 618,404 vias, 44.3 min,
                                                          22.6 GB peak
Final                           61,564 cells              8,532.0 um2 of cells, 50% utilization
=============================== ========================= =========================================

Sign-off (``signoff run signoff/sru.toml --out build/signoff-full -j 8``)::

    SIGNOFF FAIL sru (not signed off): 23 passed; failed: ir, electrical; open: mutants, slack, clocks,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

``ir`` passed all its items (1.85%, 12.95 mV) and failed only on the pending row of the first run,
now removed. DRC found 0 violations in 65 of 324 windows (30,986 markers in 17 rules that stock blocks
break too are not judged); routing, LVS, parasitics, corners, power, sdc, constrained and exceptions
pass. What stays open::

    fail slew/func/SS: 1 pins over; worst _58808_/A 0.3304 ns (at most 0.32)
    fail slew/func/FF: 9 pins over; worst _79337_/A1 0.323 ns (at most 0.32), _79352_/A1 0.323 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst _58808_/A 0.3304 ns (at most 0.32)
    fail slew/shift/FF: 9 pins over; worst _79337_/A1 0.323 ns (at most 0.32), _79352_/A1 0.323 ns (at most 0.32)
    fail hold/func/SS: -0.001724 ns (at least 0), compare.compare_curve[35]$_DFF_P_/QN to
        registers.queue.entry_curve[75]$_DFFE_PP_/SI; 1 of 20211 endpoints miss, by 0.001724 ns in all
    fail hold/func/FF: -0.002148 ns (at least 0), history.fifo.entry[3].data[33]$_DFF_P_/QN to
        output_stage.entry_history[237]$_DFFE_PP_/SI; 5 of 20211 endpoints miss, by 0.005771 ns in all
    fail hold/shift/SS: -0.001724 ns; 1 of 20213 endpoints miss
    fail port_skew/func/SS/clk: 0.073599 ns (at most 0.04445), output_stage.disp_tdata[39]$_DFFE_PP_/CLK
        at 0.4629, mean 0.3893; 13 of 520 port registers over
    fail port_skew/func/TT/clk: 0.058427 ns; 13 of 520 port registers over
    fail port_skew/func/FF/clk: 0.053709 ns; 13 of 520 port registers over
    fail all: 73.333 % (at least 85), 22 of 30 caught
    error run: runs/signoff.csv has no row for sru: run once with --record, and commit it

Against ``signoff_2``: setup in func at SS went from -44.3 ps to +18.5 ps, shift hold from 707 misses
(-329 ps) to one of -1.7 ps, the drop from 3.12% to 1.85%; func hold now misses by 1.7 ps at SS (one
endpoint) and 2.1 ps at FF (five), all on QN-to-SI scan steps; port skew went from 63.8 ps (29
registers) to 73.6 ps (13 registers); and up to nine pins now exceed the 320 ps slew limit by at most
10.4 ps. Other figures: setup +151.5 ps at TT and +224.3 ps at FF, shift setup +839.1 ps, clock pin slew
33.0 ps at TT, insertion 389.3 ps at SS, power 56.05 mW at TT (24.54 mW in the macros, 9.53 mW in the
clock), 47,970 logic cells, 100% of lines and branches covered.

The project's own checks after the run: floorplan 42 of 42, scan shift and four-state pass, and the
alignment-net check fails as before (worst net3059 at 2.41; 254 shorter nets over 1.5 of 5,295).
