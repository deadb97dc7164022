Global route hold cells traced to the two stage changes
=======================================================

The global route stage of release 1.2 adds 2,126 ``HB2xp67`` (2,147 with the ECO stage's 21), where the
first trial of the new hold repair added 1,616 (``runs/hold_2.rst``, trial 2). Between them lie two
changes of the flow, the port register pass by parents in the tree stage (9202983) and the select split
in the global route stage (ede1f2e), and the trial's own scripts, which ran outside the flow's build
and were not committed as run.

Input: ``7_place.odb`` of ``signoff_11`` (MD5 6af0387052804262c2f821b9b8754cb7, the placement of
``signoff_8`` to ``signoff_11``). The tree and global route stages of 1f8ff7d (before both changes) and
of 336f6f2 (the flow of release 1.2) ran on it in each of the four combinations, at 8 threads, outside
the flow's build. The pair of 336f6f2 is ``signoff_11``'s own stages. Hold cells were counted by master
in each ``9_global_route.odb``; slack is the stage's last report on global routes, at SS for setup and
the worse of SS and FF for hold.

============================== ============ ============ ============ ============
Figure                         Tree 1f8ff7d Tree 1f8ff7d Tree 336f6f2 Tree 336f6f2
                               GR 1f8ff7d   GR 336f6f2   GR 1f8ff7d   GR 336f6f2
============================== ============ ============ ============ ============
Port registers at the tree     41.8 ps      41.8 ps      32.7 ps      32.7 ps
``HB4xp67``, tree stage        1,573        1,573        1,494        1,494
``HB2xp67``, global route      1,908        1,911        2,112        2,126
Hold cells, area               3,481, 299.6 3,484, 299.9 3,606, 306.4 3,620, 307.5
                               um2          um2          um2          um2
Setup, hold on global routes   +27.00,      +27.53,      +25.36,      +23.37,
                               +8.19 ps     +7.96 ps     +4.61 ps     +4.61 ps
Overflow                       0            0            0            0
============================== ============ ============ ============ ============

- The port register pass by parents takes 79 ``HB4xp67`` out of the tree stage and puts 204 to 215
  more ``HB2xp67`` into the global route stage, 125 to 136 cells and 6.8 to 7.6 um2 in all, and costs
  1.6 to 4.2 ps of setup on global routes. It buys 9.1 ps of port register offset at the tree (32.7
  against 41.8 ps), which is the margin that the trial lacked when it read 49.7 ps at extraction
  (``runs/hold_3.rst``).
- The select split adds 3 to 14 ``HB2xp67``.
- The committed stages before both changes already add 1,908 ``HB2xp67``, 292 more than the trial.
  That share lies between the trial's scripts and the committed stages of 1f8ff7d, and cannot be
  traced further, since the trial's scripts were not kept.

The resizer's own message undercounts at global route: ``Inserted 1285 hold buffers`` and ``Inserted 9
hold buffers`` in the stage's log, against 2,126 cells in the database. A miss there is up to 37 ps
with the margin, more than one ``HB2xp67`` gives, and one insertion can put several cells in series.
In the tree stage (``HB4xp67``) and in the ECO stage the message and the database agree. The figures
above are database counts.

Where the global route stage's cells sit, from ``make hold-cells`` on ``signoff_11`` (every cell traced
at SS and FF in both modes; the ``HB2xp67`` include the ECO stage's 21)::

    Class                               HB4xp67 (tree)  HB2xp67 (global route, ECO)
    Scan step, QN to the next flop's SI   17             373
    Register to register, no logic       638             457
    Register to register through logic   385             441
    Input port to register               371             445
    Register to SRAM input                20             414
    SRAM output to register               63              17

The scan steps and the SRAM inputs are nearly all repaired at global route. On the placement estimate
the tree stage repairs to zero slack, and the global route stage then repairs every path within its
15 ps margin, most of which are these short paths.

A structural trace of the cells of the two left-hand trees was also tried, by the clock net above the
register that ends each hold chain. Most chains end on a logic gate, not on a register, so it gave no
usable attribution to the moved parents and is not reported.

Not done here: no detailed route ran on the three other combinations. The changes stay in the flow,
since the port register margin is a sign-off check and the hold cells stay within the job's 4,000
cells and 320 um2.
