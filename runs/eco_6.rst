ECO stage to the setup target, and the clock report at the tree
==============================================================

Two changes of commit 0c25e4b, each run on a copy of the database of ``signoff_9``
(``runs/signoff_9.rst``, a fresh clone of ede1f2e), whose stages from synthesis to the detailed route
have the same inputs.

The ECO stage's setup margin
----------------------------

In ``signoff_9`` the ECO stage read setup at SS +20.19 ps on the detailed route's extraction, repaired
setup to a 5 ps margin, so it changed nothing, and inserted 21 hold cells with no setup margin. After
its reroute it read +19.97 ps, as sign-off did, 0.03 ps under the hold work's own +20 ps target. The
stage now repairs setup to 21 ps, the target and 1 ps for the nets that it routes again, and its hold
repair may not take a path below 21 ps.

``flow/eco.tcl`` of 0c25e4b, run alone at 8 threads on a copy of ``signoff_9``'s
``10_detail_route.odb`` and its SPEF, from 14:16 to 15:17 (log ``eco.log`` of that build)::

    before      worst slack max 20.19, worst slack min -2.28
    setup       1 endpoint under 21 ps (line_buffer.line[1].current_line.read_gate.gate/ENA),
                1 cell sized up (_76290_, OR3x1_ASAP7_75t_SL to OR3x2_ASAP7_75t_L, read from the two
                databases), WNS 20.191 -> 27.665 ps
    hold        21 endpoints, 21 hold buffers, WNS -2.282 -> 4.023 ps
    ECO: 22 cells added, 1 resized, 50 nets to route again
    ECO: 1 alignment-network nets over 1.5, 1 of them to route again (net3090, guided over its pin box)
    detailed route: 85, 17, 0 violations
    after       worst slack max 28.16, worst slack min 4.02

=================================== ================= =================
Figure, the ECO stage's extraction  ``signoff_9``     this run
=================================== ================= =================
Setup at SS, worst                  +19.97 ps         +28.16 ps
Next endpoint at SS                 not read          +32.97 ps (line 0's read gate enable)
Hold, worst                         +4.02 ps          +4.02 ps
Cells added, resized                22, 0             22, 1
Nets routed again                   45                50
Router violations at the end        0                 0
=================================== ================= =================

The figures are the stage's own, on its extraction, which in ``signoff_9`` gave the same worst setup
and hold as sign-off. Sign-off was not run on this database; the closure run ``signoff_10`` carries the
change.

Clock report at the tree
------------------------

The tree stage ends with hold repair and legalization after its last clock route, so its database
holds no global routes, and the report at the tree failed in ``signoff_9`` on that. The report now
routes the tree stage's database globally itself, with the stage's layers, layer adjustment and
iterations, and writes nothing back (``scripts/clock_report.tcl``, ``CLOCK_PARASITICS=route``). Run at
4 threads a corner on ``signoff_9``'s ``8_cts.odb``::

    clock clk at SS: 9696 registers, insertion delay 360.1 to 514.9 ps, mean 442.0 ps, skew 154.9 ps,
      clock pin slew up to 45.3 ps
    port registers of clk: 521, worst offset from the mean 30.7 ps
      (history.vector.treq_register[26]$_DFFE_PP_ behind free), 9 beyond 30 ps
    port registers of clk at TT: worst 28.4 ps; at FF: worst 30.8 ps
    port registers of reg_clk: worst 3.5 ps at SS, 3.0 at TT, 2.7 at FF

All three corners ran and exited 0. The report still fails when its database is given as
``CLOCK_PARASITICS=global_routing`` without routes, as in ``signoff_9``.
