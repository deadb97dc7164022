Hold repair at its causes: the two misses of the closure trial, judged at global route
=====================================================================================

Input: ``signoff_8``'s placement (``7_place.odb``, MD5 6af0387052804262c2f821b9b8754cb7, the same
file as the input of ``hold_2`` and ``hold_3``). The clock tree stage of 9202983 and the global route
stage of ede1f2e ran on it at 8 threads, from 03:08 to 03:53. No detailed route ran on this database:
the closure run ``signoff_9`` (``runs/signoff_9.rst``), a fresh clone of ede1f2e, routes the same
stages from synthesis.

The two misses of the closure trial (``runs/hold_3.rst``) and their causes:

- Port register skew, 49.7 ps at extraction against 44.45. The second port register pass moved four
  display leaves, one by one, onto one level-three net, and their load made the leaves that stayed
  below it late.
- The alignment network, 2.61 on ``net3178``. The net served 12 loads beside its driver and 38 across
  tile pair 0, and the detailed route reached three of the near loads along the trunk to the far side.

Clock tree stage
----------------

Late leaves that share a parent now move together: the parent's buffer goes up one level, so that the
net above gains one input and not one for each leaf, wherever every port register below the parent
stays within the pass's threshold (specification, Port registers on the tree). The stage's log::

    port registers on global routes, before the changes: clk mean arrival 471.1 ps at SS, worst offset 88.0 ps, 45 over 44.45 ps
    3 late leaves on clknet_5_25_0_clk_regs: moving its buffer up would leave a port register at 47.1 ps, moved one by one
    7 port registers on clknet_5_24_0_clk_regs, 49.3 ps late, its buffer moved to clknet_2_3_0_clk_regs for 8.3 ps
    4 port registers on clknet_5_20_0_clk_regs, 35.4 ps late, its buffer moved to clknet_2_2_0_clk_regs for -5.5 ps
    24 port registers on clknet_5_31_0_clk_regs, 24.1 ps late, its buffer moved to clknet_2_3_0_clk_regs for -13.2 ps
    4 port registers on clknet_5_16_0_clk_regs, 35.8 ps late, its buffer moved to clknet_2_2_0_clk_regs for -4.9 ps
    16 port registers on clknet_leaf_225_clk_regs, 87.3 ps late, its buffer moved to clknet_3_6_0_clk_regs for -18.2 ps
    16 port registers on clknet_leaf_224_clk_regs, 86.4 ps late, its buffer moved to clknet_3_6_0_clk_regs for -19.0 ps
    8 port registers on clknet_leaf_226_clk_regs, 84.7 ps late, its buffer moved to clknet_3_6_0_clk_regs for -21.0 ps
    port register leaves, pass 1: 9 moved up, 1 delay buffers
    port registers after the first pass, on global routes: ... worst offset 65.0 ps, 42 over 44.45 ps
    6 port registers on clknet_5_29_0_clk_regs, 65.0 ps late, its buffer moved to clknet_2_3_0_clk_regs for 17.9 ps
    76 port registers on clknet_5_22_0_clk_regs, 36.0 ps late, its buffer moved to clknet_2_2_0_clk_regs for -15.0 ps
    port register leaves, pass 2: 2 moved up, 0 delay buffers
    port registers at the tree, on global routes: clk mean arrival 467.3 ps at SS, worst offset 32.7 ps, 0 over 44.45 ps

(The first list counts a parent's leaves as one line; ``pass 1: 9 moved up`` counts four parents and
five leaves.) The second pass moved the parent of the display leaves that the trial's second pass had
moved one by one, ``clknet_5_29_0_clk_regs``, and the worst port register ended at 32.7 ps, as in
``signoff_8`` (32.7 ps at the tree, 32.1 at extraction), against 41.0 ps in the trial. Three leaves of
the first pass (224, 225 and 226, 87 ps late, with different parents) still moved one by one onto
``clknet_3_6_0_clk_regs``.

The stage then repaired hold once on the placement estimate: 1,436 and 58 cells (``HB4xp67``), setup
+19.1 ps and hold -0.43 ps after the repair. The scan chains along the tree came out at 610 to 611
flops.

Global route stage
------------------

Before the first route, 15 select nets with loads on both sides of a tile pair put the far side's
loads on a buffer at the driver (specification, Guides over the tile macros)::

    select net net3178: 38 loads across the tile pair at 97.0 to 130.5 um on select_split_8 (BUFx10_ASAP7_75t_L)
    select net net3168: 26 loads across the tile pair at 97.0 to 130.5 um on select_split_3 (BUFx5_ASAP7_75t_L)
    ...
    alignment select nets split at a tile pair: 15, 161 loads moved

Fourteen of them cross tile pair 0, one (``_00848_``, one load) tile pair 1. The stage's figures on
global routes:

=============================== ======================= ======================= =======================
Figure                          ``signoff_8``           ``hold_2`` trial 2      This run
=============================== ======================= ======================= =======================
Overflow, final route           0                       0                       0
Setup at SS, final route        +28.5 ps                +36.0 ps                +23.4 ps
Hold, final route               +9.5 ps                 +10.2 ps                +4.6 ps
Hold cells (name ``hold*``)     8,777                   3,272, 286.8 um2        3,620, 307.5 um2
                                                                                (1,494 ``HB4xp67``,
                                                                                2,126 ``HB2xp67``)
Port registers at the tree      32.7 ps                 41.0 ps                 32.7 ps
=============================== ======================= ======================= =======================

The hold cells were counted by instance name and master on the stage's database (an OpenROAD session
that sums the masters' areas); ``make hold-cells`` traces them only on the routed build. The count is
348 above the trial's and still under the job's 4,000 cells and 320 um2: the tree stage put in 162
fewer ``HB4xp67`` than trial 1 (1,494 against 1,656), and the global route stage 510 more
``HB2xp67`` (2,126 against 1,616). The worst setup path on
global routes goes from ``output_stage.advance`` (clock arrival 489 ps, a leaf below
``clknet_3_6_0_clk_regs``) through the line buffer's read logic to the enable of
``line_buffer.line[0].current_line.read_gate.gate``, which the macro tree clocks at 203 ps: +23.4 ps
after the 27 ps uncertainty. The three leaves that moved onto ``clknet_3_6_0_clk_regs`` load that net
and make the launch later. In ``signoff_8`` sign-off read setup 6.2 ps better than this stage's final
route, and in the trial 9.9 ps better.

The selects' guides were not measured here: the alignment bound is a bound on routed paths, which only
the detailed route gives, and the closure run measures it.

Not judged here
---------------

- No detailed route, extraction or sign-off ran on this database.
- The three leaves moved one by one onto ``clknet_3_6_0_clk_regs`` are the pattern that the trial's
  miss came from; here they left the port registers within 32.7 ps but cost setup on the paths that
  they launch.
