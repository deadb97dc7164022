Tile pairs back to back
=======================

Global routing of the upright floorplan, with each pair of tile macros facing a 13.5 um channel, did
not converge (``route_2``). This record compares that floorplan with one whose pairs stand back to back,
each macro's pins facing a band of placement rows, on the same synthesis netlist (commit 8c1b5e5 and
its floorplan change). Both were placed with 4 threads, then routed globally by
``scripts/route_probe.tcl`` (adjustment 0.25 on M2 to M7, five extra rounds, congestion allowed).

Placement
---------

The channels of the facing pairs are 13.5 um wide, and ``cut_rows`` removes every row piece under 14 um
after the 2 um keep-outs, so the channels hold no cells (``runs/place_6.png``). Every address, write data
and read net of two macros leaves its channel over a macro on M6, the only horizontal layer that
crosses the macros' M1 to M4 obstructions.

Back to back, bank 0 faces the west band (95 um), banks 1 and 2 the middle band (70 um) and bank 3
the east band with the line macros (``runs/floorplan_back_to_back.png``).

=========================== ================= =================
Figure                      facing            back to back
=========================== ================= =================
Setup WNS at SS             +73.1 ps          +4.3 ps
Worst register path at SS   +73.1 ps          +76.0 ps
Hold WNS                    +8.3 ps           +9.6 ps
Cells                       50,630            50,479
Utilization                 46.7%             46.7%
=========================== ================= =================

Back to back, the worst path is the output port ``cur_tready`` (+4.3 ps against its 507 ps budget from
ideal clocks); the worst register path is ``blend.lane[3].second_fraction[0]`` at +76.0 ps.

Global route probe
------------------

The tool's table after the fifth extra round, facing pairs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              659949        178015           26.97%             1 /  0 / 651
    M4              673825         91755           13.62%             3 /  0 / 3547
    M6              514815        147349           28.62%             4 /  0 / 2906
    Total          3983548        669816           16.81%             9 /  0 / 7105

and back to back::

    M2              649007        185015           28.51%             0 /  0 /  0
    M4              672849         94442           14.04%             1 /  0 / 60
    M6              514815         99625           19.35%             1 /  0 / 21
    Total          3968899        607008           15.29%             2 /  0 / 81

With the pairs facing, 6,855 of the 7,105 overflow lie between x = 110 and 130 um, over bank 0, where
the write data and read data nets of banks 0 and 1 cross towards the west band. Back to back, the 81
left lie at the north edge west of bank 0 (22) and over pair 1 at y = 30 to 40 um (59), and M6 demand
falls by a third. The floorplan therefore stands the pairs back to back (A3 in the review table).
