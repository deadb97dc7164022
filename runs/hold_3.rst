Hold repair at its causes: closure trial
========================================

Input: the global-route database of ``hold_2`` trial 2 (``runs/hold_2.rst``), that is ``signoff_8``'s
placement with the clock tree and global route stages of the new hold repair. The detailed route, ECO
and finish stages of f920ae3 then ran on it at 8 threads, the GDS was streamed as ``make gds`` does,
and sign-off and the project's own checks ran on the result in a checkout of 0039ee8. This is a trial
on a copied database and not a fresh-clone ``make signoff``: its clock tree stage was an earlier version
of the committed one (hold buffers free for the whole stage, ``global_connect`` after the hold repair
run by hand, the chain trace also through inverters), which is why no release is built on it.

Detailed route and ECO
----------------------

The detailed route took 64 minutes (00:14 after a 23:03 start, part of it beside a CI run), five
iterations down to 0 markers, peak 22.8 GB. The ECO stage's first report, on the detailed route's
extraction before any edit::

    routed, before the ECO
    worst slack max 35.08
    worst slack min 3.24

against +41.76 and -3.99 ps in ``signoff_8``. Hold repair then found one endpoint under its 4 ps
margin and added one cell (19 in ``signoff_8``). The alignment-network report listed the same two nets
as ``signoff_7`` and ``hold_1`` did::

    net3090      place3091/Y -> _63076_/A path 86.87 um, distance 49.08 um, path/dist 1.77
    net3178      place3179/Y -> _60773_/B path 7.96 um, distance 3.05 um, path/dist 2.61

and the stage routed both again, ``net3090`` over guides on its pin box and ``net3178`` along its own
guides, with the one new cell's nets: 4 nets in all.

After the ECO stage's route (three iterations down to 0 markers, 32 minutes, peak 24.3 GB) its own
extraction read::

    routed, after the ECO
    worst slack max 35.01
    worst slack min 4.14

Alignment network
-----------------

``make align-nets`` on ``11_final.odb``::

    connections over 1.5 among the 20 longest nets:
      net3178      place3179/Y -> _60773_/B path 7.96 um, distance 3.05 um, path/dist 2.61
      net3178      place3179/Y -> _60774_/A2 path 7.24 um, distance 3.27 um, path/dist 2.21
      net3178      place3179/Y -> _88489_/B path 6.68 um, distance 3.79 um, path/dist 1.76
    FAIL align-nets: 1 of the 20 longest network nets have a load whose routed path exceeds 1.5 times
    its distance from the driver (worst net3178, path/dist 2.61)

``net3090`` came under the bound on its pin-box guides, while ``net3178``, routed again along its own
guides, came out exactly as before, as in ``hold_1`` (2.65). This is the known weakness of the ECO
rule (specification, Margins before routing), and the new layout does not meet the bound by its cause.

What the net is: the output of the placement buffer ``place3179`` at (92.81, 25.25), with 50 loads in
three groups, 10 beside the driver at x 89.6 to 92.0, 38 across tile macros 0 and 1 at x 132.7 to
142.3, and 2 at x 78. The three connections over the bound all go to the group beside the driver, 3 to
4 um away, so the router's tree reaches them through a branch of the long trunk and not straight from
the driver. The ECO's box rule does not apply, since no connection over the bound crosses a macro. The
cause is one net serving loads on both sides of a tile pair, and the fix to try ahead of the detailed
route is to split such a select net at the global route stage, the far group on a buffer of its own,
so that the near group's net is short. That was not tried here.

Sign-off and own checks
-----------------------

``signoff run signoff/sru.toml --out build/signoff-full -j 8`` on the trial (26 minutes)::

    FAIL  clocks       15 of 16 items passed, 1104 s
            fail port_skew/func/SS/clk: 0.049699 ns (at most 0.04445), output_stage.hist_tdata[10]$_DFFE_PP_/CLK
            at 0.4392, mean 0.3895; 5 of 521 port registers over
    OPEN  mutants      1 of 2 items passed, 1596 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 8124.2, recorded as 8568 (within 171)
            fail wire_length_um: 3.9853e+05, recorded as 4.1797e+05 (within 8.36e+03)
    SIGNOFF FAIL sru (not signed off): 26 passed; failed: clocks, record; open: mutants

Slack, electrical, routing, DRC, LVS, IR drop, power, equivalence, gate simulation and crossings pass.
The record fails because ``runs/signoff.csv`` holds ``signoff_8``'s figures, which this layout changes
by more than the record allows; a fresh-clone run writes it anew with ``--record``.

=============================== ====================== ======================
Figure                          ``signoff_8``          Trial
=============================== ====================== ======================
Hold cells, ``make hold-cells``  8,796, 641.2 um2       3,273, 286.9 um2
Placed cells                    61,641                 56,135
Cell area                       8,568 um2              8,124 um2
Wire                            417,967 um             398,529 um
Setup at SS, TT, FF             +34.7, +162.3, +226.7  +45.9, +161.4, +223.1
Hold at SS, TT, FF              +7.3, +5.2, +4.1       +4.2, +13.6, +4.1
Port register skew at SS        32.1 ps                49.7 ps (over 44.45)
Clock pin slew at TT            33.7 ps                33.3 ps
Power at TT, workload           72.21 mW               71.25 mW
Static IR drop                  2.40%                  2.15%
Alignment network, worst        1.50                   2.61 (``net3178``)
=============================== ====================== ======================

``make hold-cells`` on the trial's final database::

    Scan step, QN to the next flop's SI  363   27.0 um2 on 361 endpoints
    Register to register, no logic      1226  113.4 um2 on 1016 endpoints
    Register to register through logic  739   68.2 um2 on 547 endpoints
    Input port to register              687   59.4 um2 on 359 endpoints
    Register to SRAM input              220   16.2 um2 on 216 endpoints
    SRAM output to register             38     2.8 um2 on 38 endpoints
    cells by master: HB4xp67_ASAP7_75t_L 1656, HB2xp67_ASAP7_75t_L 1617
    PASS hold-cells: 3273 hold cells (limit 4000), 286.9 um2 (limit 320)

Port register skew
------------------

The tree stage's second port register pass moved four leaves of display registers up onto one net
(``clknet_3_7_0_clk_regs``), and the load it added made ``hist_tdata[10]`` on a neighbouring leaf,
which the pass had left at under 36 ps, 41.0 ps late on global routes. Extraction read 49.7 ps. In
``signoff_8`` the passes started from arrivals that hold buffers had already moved, and ended at
32.7 ps.

A third and fourth pass at 36 ps were tried in the committed tree stage of 5c4ca26 on ``signoff_8``'s
placement (``hold_3`` trial 3, clock tree stage only). They did not converge. Each moved the one late
leaf onto a level-three net, and the load that it added made another leaf there late::

    port registers after pass 2, on global routes: ... worst offset 41.8 ps, 0 over 44.45 ps
      41.8 ps history.tile_buffer.port_data\[194\]$_DFFE_PN_ on leaf_copy_104679
    port registers after pass 3, on global routes: ... worst offset 43.6 ps, 0 over 44.45 ps
      43.6 ps output_stage.disp_tuser$_DFFE_PP_ on leaf_copy_64675
    port registers after pass 4, on global routes: ... worst offset 42.8 ps, 0 over 44.45 ps

That stage ended at +19.1 ps of setup and 0.0 ps of hold on the placement estimate, with 1,576 hold
cells, and its global route stage was stopped during its first repair round, since the pass that it
tried was not taken. So the flow keeps its two passes, and the port register skew stays open for the
new flow. What the
trials show is that moving whole leaves onto the few level-three nets loads them, and that a fix has
to keep that load off those nets, for instance by giving a moved leaf a buffer of its own on the net
above. That was not tried.

Not judged here
---------------

- The new flow has no routed run with a passing port register skew.
- The alignment network misses the bound on ``net3178``, and the ECO rule cannot mend it.
- The clock reports and the views were not run on the trial. The scan shift check ran on its
  ``11_final.odb``::

      PASS scan-shift: 16 chains of 610 to 611 flops (spread 1) hold all 9772 scan flops, and 128 bits on
      each chain arrive at scan_out exactly one chain length later at 100 MHz
