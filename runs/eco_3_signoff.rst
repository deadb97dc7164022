Sign-off of the third ECO on the closure run's database
=======================================================

The routed database of ``runs/eco_3.rst`` (``signoff_4``'s routed block with the ECO's 4 slew and 18
hold buffers) went through the finish stage and the GDS stream of commit f31d64d in a scratch clone
of that commit, and then through ``signoff run signoff/sru.toml`` at 4 cores, all checks, with that
commit's configuration, pending list and ``runs/signoff.csv``. This is not a run of ``make signoff``:
the finish and GDS commands were run by hand from that commit's recipes, on a database from another
build.

Verdict: SIGNOFF FAIL, 24 passed; failed: slack, clocks, electrical, record; open: mutants.

Each of the failures is a row of that commit's records, not a miss in the block:

================ =====================================================================================
Check            Tool line
================ =====================================================================================
slack            ``fail pending/*: nothing fails under the pending row sru:slack: remove the row``
                 (36 of 37)
clocks           ``fail pending/*: nothing fails under the pending row sru:clocks: remove the row``
                 (16 of 17)
electrical       ``fail pending/*: nothing fails under the pending row sru:electrical: remove the row``
                 (13 of 14)
record           power, setup slack and wire length differ from the figures of ``signoff_3`` that
                 commit f31d64d's ``runs/signoff.csv`` holds
================ =====================================================================================

DRC (0 judged markers, 65 of 324 windows), LVS, routing, IR drop, gate simulation and equivalence
passed on the patched layout.

Worst paths of each mode at SS and FF::

    func SS setup: slack 62.8 ps (clk)
        output_stage.advance$_DFF_P_ -> line_buffer.line[0].current_line.read_gate.gate
    func SS hold: slack 6.6 ps (clk)
        compare.compare_luma[17]$_DFF_P_ -> compare.second_luma[13]$_DFF_P_
    func FF setup: slack 218.2 ps (clk)
        hist_tready -> output_stage.hist_tdata[27]$_DFFE_PP_
    func FF hold: slack 1.3 ps (clk)
        compare.compare_maximum[3]$_DFF_P_ -> blend.lane[0].index_maximum[3]$_DFF_P_
    shift SS hold: slack 6.6 ps (clk)
    shift FF hold: slack 1.3 ps (clk)

The hold miss of ``signoff_4`` (-3.5 ps at SS on ``registers.weight_curve[9]/SI``) is repaired. Figures:
setup +62.8 ps, hold +1.3 ps, power 72.04 mW, wire 420,840 um, cell area 8,625.9 um2.
