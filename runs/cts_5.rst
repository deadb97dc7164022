Clock tree stage: a second port-register pass
=============================================

Input: the placement (``7_place.odb``) of a trial build at 6 threads of the replicated alignment
selects (commit a2b4da8 in function; its RTL comment differs), in a scratch build. The clock tree
stage ran alone on it, three times, at 6 threads.

Why
---

With the stage of ``signoff_4`` (one pass), this placement ended the stage with 7 port registers over
44.45 ps from the mean clock arrival at SS on global routes, worst 46.9 ps
(``output_stage.disp_tdata[32]`` to ``[38]`` on ``clknet_leaf_223_clk_regs``), where ``signoff_4``'s own
placement had ended at 34.5 ps. Sign-off read 3.9 ps more after routing than the stage at the tree in
``signoff_4`` (38.4 against 34.5), so this tree would likely have failed the 44.45 ps port skew.

The one pass estimates where a moved leaf lands from the arrival at the upper net's input. Two kinds of
leaf landed elsewhere: eight single-register leaves (``far_clock_*``, a register's own BUFx4 far from
its driver) moved onto ``clknet_5_19_0_clk_regs`` for an estimate of +7 ps came out 26 ps late, since
their buffers then drive a long wire from the upper net; and leaves moved up onto one net load it, so
that its other registers come out later.

Change
------

The pass became a procedure run twice. After the first pass, the stage repairs, legalizes, routes the
clock nets globally and measures again; the second pass starts from those arrivals. The stage lists
every port register over 40 ps from the mean after each pass.

Results
-------

=================================== ============ ================= ================ ===============
Stage version                       Pass 2 acts  Port registers at Over 44.45 ps    Slack after
                                    on           the tree, worst                    repair (setup,
                                                                                    hold)
=================================== ============ ================= ================ ===============
One pass (``signoff_4``)            n/a          46.9 ps           7                +8.22, +6.47 ps
Two passes                          over 25 ps   41.5 ps           0                +8.22, +7.39 ps
Two passes (commit ea9b031)         over 36 ps   34.6 ps           0                +8.22, +10.01 ps
=================================== ============ ================= ================ ===============

Before any pass the same placement read -65.1 ps worst, 41 registers over, in all three runs. Acting on
every register over 25 ps, the second pass moved 27 leaves up, mostly onto ``clknet_3_4_0_clk_regs``
and ``clknet_3_7_0_clk_regs``; their added load left the tile request registers
(``history.vector.treq_register[*]``) already on those nets 41 ps late. Acting only on registers over
36 ps, which leaves 8 ps for the difference between global routes and extraction, it moved 10 leaves
and left the worst at 34.6 ps.

The figures are the stage's own, with global-route parasitics at SS. The closure run on commit
ea9b031 (``runs/signoff_5.rst``) gives the routed figure.
