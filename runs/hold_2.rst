Hold cells of signoff_8 traced to their paths
=============================================

Input: the build of ``signoff_8`` (commit e665a12, the stage inputs of the current flow), its databases
``8_cts.odb``, ``9_global_route.odb``, ``10_detail_route.odb`` with the detailed route stage's SPEF and
``11_final.odb`` with sign-off's SPEF at SS and FF. ``scripts/hold_trace.tcl`` (``make hold-cells``)
traced every one of the 8,796 hold cells, in four sessions of one corner and one mode each.

How a cell is traced
--------------------

From the cell's output the script walks forward along the load with the least hold slack, through any
cell that is not a register or a macro, to the capture pin. The worst hold path to that pin gives the
launch register, the clock arrival at both registers (derated, as the check sees them), the hold time and
the cells between them. A path with only buffers between two flops is a scan step when it ends on SI and
a register-to-register path otherwise. The binding session of a cell is the one with the least slack.
In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held, so 6,083
cells behind gated registers have no timed path there. In func mode every cell traced, and the shift
sessions bind only where they time a path.

Result
------

``scripts/hold_table.py`` on the four traces::

    =================================== ===== ======== ========= ========= ======================== ========= ===========
    Class                               Cells Area um2 Endpoints Same leaf Arrival difference ps    Hold time Final slack
                                                                           (median, min, max)       ps (med.) ps (median)
    =================================== ===== ======== ========= ========= ======================== ========= ===========
    Scan step, QN to the next flop's SI 2048  149.3    903       66        3.0, -44.3, 66.2         5.8       23.9
    Register to register, no logic      2401  175.0    1018      0         2.3, -42.0, 59.0         5.9       26.6
    Register to register through logic  2146  156.4    667       80        8.8, -22.3, 54.4         5.9       37.4
    Input port to register              1624  118.4    389       0         39.9, 5.4, 60.2          5.8       37.3
    Register to SRAM input              426   31.1     321       0         -27.4, -59.3, -8.8       50.0      16.9
    SRAM output to register             151   11.0     80        0         2.5, -8.1, 6.3           6.3       39.5
    Total                               8796  641.2
    =================================== ===== ======== ========= ========= ======================== ========= ===========

    cells by master: BUFx2_ASAP7_75t_L 8796
    cells by binding session: func_FF 7026, shift_FF 1616, func_SS 154
    FAIL hold-cells: 8796 hold cells (limit 4000), 641.2 um2 (limit 320)

The arrival difference is the capture register's clock arrival less the launch register's, and for a
port the launch is the port budget's reference arrival. Hold binds at FF for all but 154 cells. The
cells were placed by the clock tree stage (6,915), the global route stage (1,862) and the ECO stage (19).

Start and end of the largest groups, at FF in func mode:

====== ========= ================================================ =============================================
Cells  Endpoints From                                             To
====== ========= ================================================ =============================================
1,207  255       ``fill_tdata``                                   ``history.tile_buffer.port_data``
1,079  128       ``registers.queue.entry_curve``                  ``compare.compare_curve`` (through a mux)
482    206       ``history.tile_buffer.skid_data``                ``history.tile_buffer.pair_entry.data``
426    321       ``history.tile_buffer.pair_entry.data``          tile macro write data
364    200       ``history.tile_buffer.port_data``                ``history.tile_buffer.skid_data``
235    131       ``history.fifo.entry.data`` (scan steps)         ``history.fifo.entry.data``
724    163       ``compare.second_*``                             ``compare.compare_*``
====== ========= ================================================ =============================================

What the trace shows
--------------------

- Most repaired paths end with far more slack than the repair margin asked for. The median endpoint of
  every class but the SRAM inputs keeps 24 to 40 ps of hold slack at extraction, against margins of
  10 ps at the tree and 15 ps at global route. Two causes show on the fill port registers. The clock
  tree stage repaired hold before and inside each of its two port register passes, and the passes then
  moved leaves of port registers up the tree: ``clknet_leaf_168_clk_regs`` (16 fill registers, 43.8 ps
  late, moved 31.9 ps earlier in the second pass) left the stage with a median of 41 ps of hold slack and
  ended with 54 ps. The fill leaves that no pass moved left the stage at 20 to 23 ps and ended at 38 to
  46 ps, so on the input paths the estimates were some 20 ps pessimistic as well, and the global route
  stage still added 559 buffers on input port paths.
- Scan steps: 2,048 cells on 903 SI pins, and only 66 of them on a step within one leaf. The chains
  were stitched by location at placement, and the tree stage's reorder within segments left 1,413
  steps between leaves.
- Input ports: the fill, vector and current port registers are clocked up to 60 ps after the port
  budget's reference arrival once the derates are counted, so a zero minimum input delay needs 40 to
  60 ps of delay on the pin.
- Register-to-register paths without logic are pipeline copies (``compare.second_*`` to
  ``compare.compare_*``, ``port_data`` to ``skid_data``, ``item_history`` to ``transport_history``).
  None of their 1,018 endpoints shares a leaf with its launch register, so 5% derates on the branches
  below the common buffer add 10 to 25 ps to the arrival difference.
- Every cell is a ``BUFx2``, since the flow's don't-use pattern ``*xp*`` bars the kit's hold buffers.

Estimates against extraction
----------------------------

Hold slack of each endpoint under 40 ps at a stage, against sign-off's extraction of the final database,
for the endpoints that no later stage repaired (final less stage):

============================== ========= ========= ========= ========== ========== ===========
Stage, corner                  Endpoints Median    1%        below -10  below -15  Worst
============================== ========= ========= ========= ========== ========== ===========
Clock tree, placement, FF      13,748    0.0       -10.5     150        53         -27.4
Global route, FF               14,350    -0.7      -13.3     389        52         -20.2
Detailed route SPEF, FF        15,100    0.0       -0.2      0          0          -0.8
Clock tree, placement, SS      320       +6.1      -15.6     13         5          -27.0
Global route, SS               355       +10.5     -16.2     21         7          -21.6
============================== ========= ========= ========= ========== ========== ===========

The estimates are not pessimistic on the median, so the remaining slack above comes from the order of
the repairs, not from the estimates. At global route the tail below -10 ps is mostly blend registers
(``blend.curve`` 119, ``blend.lane.index_*`` 145 of 389). The detailed route stage's extraction and
sign-off's agree within 0.8 ps.

Fixes judged at global route
----------------------------

The clock tree and global route stages ran again on ``signoff_8``'s ``7_place.odb`` at 8 threads, in
two trials outside the flow's build (``hold_2`` trial 1 and trial 2). Trial 1 had the hold repair moved
to the end of the tree stage at zero margin, the chains stitched along the tree and all four hold
buffers allowed in both stages. Its global route stage repaired misses that were mostly under its
15 ps margin with ``HB4xp67``, the master with the most delay for its area, about 31 ps at FF where a
few picoseconds were wanting, and the hold cells came to 322.8 um2. Trial 2 ran the global route stage
again on trial 1's ``8_cts.odb`` with ``HB1xp67`` and ``HB2xp67`` only, and with hold buffers allowed
only inside hold repair. Figures at SS on global routes, from the stages' logs, and hold
cells counted in the databases by ``scripts/hold_table.py`` on global-route parasitics at FF and SS:

==================================== ================== =================== ===================
Figure                               ``signoff_8``      Trial 1             Trial 2
==================================== ================== =================== ===================
Scan steps between leaves            1,413              979                 979
Tree stage: hold after the tree      -101.97 ps         -81.36 ps           (trial 1's)
Tree stage: hold cells               6,915 BUFx2        1,656 HB4xp67       (trial 1's)
Tree stage: setup, hold at the end   +19.6, +10.0 ps    +7.7, +0.0 ps       (trial 1's)
Global route stage: hold cells       1,862 BUFx2        1,507 HB4xp67       1,616 HB2xp67
Hold cells after global route        8,777              3,163               3,272
Their area                           639.8 um2          322.8 um2           286.8 um2
Setup, hold after the final route    +28.5, +9.5 ps     +34.7, +7.9 ps      +36.0, +10.2 ps
Overflow, wire                       0, 520,181 um      0, 495,336 um       0, 496,175 um
Alignment guides over hpwl, worst    1.23 (net3042)     1.29 (net3059)      1.29 (net3059)
==================================== ================== =================== ===================

Trial 2 by class, on global-route parasitics::

    Scan step, QN to the next flop's SI 364   27.1 um2 on 362 endpoints
    Register to register, no logic      1253 116.1 um2 on 1016 endpoints
    Register to register through logic  707   65.1 um2 on 462 endpoints
    Input port to register              693   59.8 um2 on 366 endpoints
    Register to SRAM input              217   15.9 um2 on 213 endpoints
    SRAM output to register             38     2.8 um2 on 38 endpoints
    PASS hold-cells: 3272 hold cells (limit 4000), 286.8 um2 (limit 320)

Scan steps fell from 2,048 cells to 364, and every class but the SRAM inputs to between a quarter and
a half of its cells. The tree stage's setup at its end fell from +19.6 to +7.7 ps on the placement
estimate, since it no longer repairs setup after its hold buffers; the global route stage repairs
setup with its 25 ps margin and ended at +36.0 ps.

Fixes taken into the flow
-------------------------

- Clock tree stage: hold is repaired once, after the two port register passes, to zero slack on the
  placement estimate, in two passes around legalization. The global route stage repairs again on its
  routes.
- Global route stage: the hold margin stays at 15 ps (52 endpoints of the sample above below -15 ps,
  280 below -12 ps); the ECO stage keeps 4 ps on extraction.
- The core flops are stitched again after the tree, in the order of a depth-first walk of it, so that a
  leaf's flops follow each other and a step between leaves crosses to a sibling.
- Hold buffers are allowed only inside hold repair (``repair_hold`` in ``flow/checks.tcl``): all four
  LVT ones in the tree stage, where misses reach 80 ps and repair takes ``HB4xp67``, and ``HB1xp67`` and
  ``HB2xp67`` at global route and in the ECO stage, where most misses are under 15 ps.

Not fixed here: the input port registers' lateness against the reference (a target offset per port
direction in the port register passes would trade it against port skew, and move the same delay onto
the registers that the port registers feed), the blend registers' estimate tail, and the shift-mode
trace of gated registers, which OpenSTA cannot time.
