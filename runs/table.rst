Runs
====

One row for each run that decided something. Slack is at SS with 5% derates and 27 ps setup
uncertainty, on wires estimated from placement (ideal clocks before the clock tree), from global
routes for ``route_3`` and from extracted wires for ``signoff_2`` (whose hold figure is shift mode's;
func hold is +0.38 ps) and ``signoff_3`` (hold at FF), and rests on typical-only SRAM views. Overflow
and DRC counts come with routing. Rows marked ``trial`` ran the scripts that commit f31d64d then
took in; the ``signoff_4`` rows are the stages of the closure run, with hold at FF from global route
on and the ECO row's slack from extraction before its edits. ``eco_5`` trial 1 ran a version of the
ECO stage that was never committed, and its slack comes from the stage's own extraction; trial 2 ran
the ECO stage of f7aca0c on a copy of ``signoff_6``'s build, and ``signoff_7`` is a fresh clone.
``hold_1`` ran the clock tree and global route stages again on a copy of ``signoff_7``'s build with a
change that is not in the flow. ``signoff_8`` is a fresh clone of e665a12 on another machine, with the same
stage inputs as ``signoff_7``. The ``hold_2`` trials ran the clock tree and global route stages of
f920ae3's flow, in earlier versions that the record describes, on ``signoff_8``'s placement, and
``hold_3`` carried trial 2's database through routing and sign-off. ``eco_6`` ran the ECO stage of
0c25e4b on a copy of ``signoff_9``'s routed database, with slack from the stage's own extraction.
``assertions_1`` ran synthesis alone, and its area is that of the synthesized standard cells.
``signoff_11`` is a fresh clone of 336f6f2 (the flow of 0c25e4b) on another machine. The ``hold_5``
rows ran the tree and global route stages of 1f8ff7d and 336f6f2 in combination on ``signoff_11``'s
placement, the mixed rows with one stage of each, and their hold is the worse of SS and FF.
``views_2`` timed ``signoff_11``'s final database and SPEF with the hand-off SDC and a ``BUFx2`` on the
clock pins, so its hold is a port path against the SDC's fixed delays. ``signoff_12`` is a fresh clone of
fb1bb6f (the flow of 0c25e4b) on ``signoff_11``'s machine, whose DRC column counts the router's markers
after the ECO stage, which sign-off's checks did not report; at none of the 25 does the written
database hold a shape of every net that the marker names (``runs/signoff_12.rst``). ``signoff_13`` is a fresh clone of 2dadfe8 on the same
machine, with no other job beside its stages up to the global route. ``signoff_14`` is a fresh clone of
6a523fe, whose clock tree stage deletes buffers in a fixed order (``runs/repeat_1.rst``), and
``signoff_16`` a fresh clone of 093795a (the flow of 6a523fe) that wrote its databases byte for byte
and is release 1.3. ``views_3`` timed ``signoff_16``'s views with their hand-off SDC and a ``BUFx2``
on the clock pins, as ``views_2`` did on release 1.2's. ``signoff_17`` is a fresh clone of 796e01b on
a new machine, with the register restart fix and the derated macro hold checks, and its route row
gives the global route stage's own figures. ``eco_7`` ran the ECO stage of e48c50f on a copy of
``signoff_17``'s build, with slack from the stage's own extraction, and was stopped before sign-off.
``signoff_18`` ran the ECO stage of 8f9c485 and every stage after it on ``signoff_17``'s databases
and is release 1.4. ``signoff_19`` is a fresh clone of 8f9c485 that wrote its databases byte for byte.

============================ ======= =============== ======== ======== ========= ======== ===== ============
Run                          Commit  Stage reached   WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Cells (um2)
============================ ======= =============== ======== ======== ========= ======== ===== ============
``grid_m7_straps`` (M6-M8)   0d481de power grid      n/a      n/a      n/a       n/a      n/a   n/a
``place_1``                  0d481de placement       38.2     0        8.0       n/a      n/a   7,259
``place_2``                  8212a72 placement       2.6      0        8.2       n/a      n/a   7,256
``place_3``                  49cfe56 placement       11.7     0        9.6       n/a      n/a   7,327
``place_4``                  43c406f placement       12.3     0        8.2       n/a      n/a   7,329
``cts_1`` (leaves)           8212a72 clock tree      5.0      0        1.8       n/a      n/a   8,235
``cts_1`` (clusters)         43c406f clock tree      10.4     0        2.4       n/a      n/a   8,217
``route_1``                  43c406f global route    8.1      0        3.6       0        n/a   8,312
``signoff_1``                43c406f global route    n/a      n/a      n/a       0        n/a   8,312
``place_5`` (upright)        b17d51f placement       -103.0   -1,170.8 8.8       n/a      n/a   7,311
``place_6``                  5ca7fb8 placement       73.1     0        8.3       n/a      n/a   7,453
``cts_2`` (upright)          5ca7fb8 clock tree      -11.8    -25.6    -75.6     n/a      n/a   n/a
``route_2`` (upright)        5ca7fb8 global route    n/a      n/a      n/a       stopped  n/a   n/a
``floorplan_back_to_back``   63a2549 route probe     4.3      0        9.6       81       n/a   7,441
``cts_3`` (clean build)      095ecab clock tree      5.1      0        5.0       n/a      n/a   n/a
``route_3``                  095ecab detailed route  0.1      0        7.4       0        0     8,626
``signoff_2`` (extracted)    095ecab sign-off        -44.3    -206.5   -329.1    0        0     8,626
``signoff_3`` (extracted)    a4fce5a sign-off        18.5     0        -2.1      0        0     8,532
``ir_tile_4mw`` (extracted)  a4fce5a drop only       n/a      n/a      n/a       n/a      n/a   8,532
``cts_4`` (first version)    trial   clock tree      n/a      n/a      n/a       n/a      n/a   n/a
``cts_4`` (in the flow)      trial   clock tree      17.1     0        1.7       n/a      n/a   n/a
``eco_2`` (on ``signoff_3``) trial   ECO, stopped    24.9     0        -2.2      n/a      stop  n/a
``signoff_4`` place          f31d64d placement       69.5     0        8.7       n/a      n/a   7,448
``signoff_4`` clock tree     f31d64d clock tree      12.0     0        2.2       n/a      n/a   n/a
``signoff_4`` global route   f31d64d global route    28.8     0        14.5      0        n/a   n/a
``signoff_4`` (extracted)    f31d64d sign-off        62.3     0        -3.5      0        0     8,624
``release_1`` (extracted)    f31d64d release         62.3     0        -3.5      0        0     8,624
``eco_3`` (on ``signoff_4``) trial   ECO             62.5     0        1.3       n/a      0     n/a
``eco_3`` sign-off           f31d64d sign-off        62.8     0        1.3       0        0     8,626
``cts_5`` one pass           trial   clock tree      8.2      0        6.5       n/a      n/a   n/a
``cts_5`` two passes, 36 ps  trial   clock tree      8.2      0        10.0      n/a      n/a   n/a
``signoff_5`` place          ea9b031 placement       87.1     0        10.5      n/a      n/a   7,522
``signoff_5`` clock tree     ea9b031 clock tree      8.2      0        10.0      n/a      n/a   n/a
``signoff_5`` global route   ea9b031 global route    25.7     0        13.6      0        n/a   n/a
``signoff_5`` first make     ea9b031 sign-off        33.1     0        3.4       0        0     8,566
``signoff_5`` (extracted)    81d5d1b sign-off        34.5     0        3.4       0        0     8,566
``cts_6`` committed rule     2659d50 clock tree      19.6     0        10.0      n/a      n/a   n/a
``cts_6`` span rule          trial   clock tree      20.0     0        10.0      n/a      n/a   n/a
``route_5`` M6 at 0.10       trial   global route    n/a      n/a      n/a       0        n/a   n/a
``signoff_6`` place          c8c1ce5 placement       42.5     0        8.4       n/a      n/a   7,495
``signoff_6`` clock tree     c8c1ce5 clock tree      19.6     0        10.0      n/a      n/a   n/a
``signoff_6`` global route   c8c1ce5 global route    28.5     0        9.5       0        n/a   n/a
``signoff_6`` (extracted)    c8c1ce5 sign-off        36.2     0        4.1       0        0     8,568
``eco_4`` on ``signoff_6``   fc3ffd5 sign-off        34.7     0        4.1       0        0     8,568
``eco_5`` trial 1            none    ECO             41.8     0        4.1       n/a      0     n/a
``eco_5`` trial 2            f7aca0c sign-off        34.7     0        4.1       0        0     8,568
``signoff_7`` (extracted)    3353bc4 sign-off        34.7     0        4.1       0        0     8,568
``hold_1`` (HB cells)        none    global route    31.4     0        11.2      0        n/a   8,248
``hold_1`` (extracted)       none    detailed route  29.9     0        1.7       0        0     n/a
``signoff_8`` place          e665a12 placement       42.5     0        8.4       n/a      n/a   7,495
``signoff_8`` clock tree     e665a12 clock tree      19.6     0        10.0      n/a      n/a   n/a
``signoff_8`` global route   e665a12 global route    28.5     0        9.5       0        n/a   n/a
``signoff_8`` (extracted)    e665a12 sign-off        34.7     0        4.1       0        0     8,568
``assertions_1``             b378b1b synthesis       n/a      n/a      n/a       n/a      n/a   6,809
``hold_2`` trial 1 tree      trial   clock tree      7.7      0        0.0       n/a      n/a   7,993
``hold_2`` trial 1 route     trial   global route    34.7     0        7.9       0        n/a   8,155
``hold_2`` trial 2 route     trial   global route    36.0     0        10.2      0        n/a   8,124
``hold_3`` (extracted)       trial   sign-off        45.9     0        4.1       0        0     8,124
``hold_3`` trial 3 tree      trial   clock tree      19.1     0        0.0       n/a      n/a   n/a
``hold_4`` tree              9202983 clock tree      19.1     0        -0.4      n/a      n/a   n/a
``hold_4`` route             ede1f2e global route    23.4     0        4.6       0        n/a   n/a
``signoff_9`` (extracted)    ede1f2e sign-off        20.0     0        4.0       0        0     8,242
``release_3`` (extracted)    ede1f2e release         20.0     0        4.0       0        0     8,242
``eco_6``                    0c25e4b ECO             28.2     0        4.0       n/a      0     n/a
``signoff_10`` (extracted)   0c25e4b sign-off        28.2     0        4.0       0        0     8,242
``release_4`` (extracted)    0c25e4b release         28.2     0        4.0       0        0     8,242
``signoff_11`` (extracted)   336f6f2 sign-off        28.2     0        4.0       0        0     8,242
``release_5`` (extracted)    336f6f2 release         28.2     0        4.0       0        0     8,242
``hold_5`` old tree, old GR  1f8ff7d global route    27.0     0        8.2       0        n/a   n/a
``hold_5`` old tree, new GR  mixed   global route    27.5     0        8.0       0        n/a   n/a
``hold_5`` new tree, old GR  mixed   global route    25.4     0        4.6       0        n/a   n/a
``views_2`` (BUFx2 on clk)   336f6f2 views           27.9     0        -5.6      n/a      n/a   n/a
``signoff_12`` (extracted)   fb1bb6f sign-off        21.3     0        3.8       0        25    8,242
``signoff_13`` (extracted)   2dadfe8 sign-off        28.2     0        4.0       0        0     8,242
``signoff_14`` (extracted)   6a523fe sign-off        27.4     0        3.7       0        0     8,242
``signoff_16`` (extracted)   093795a sign-off        27.4     0        3.7       0        0     8,242
``release_6`` (extracted)    093795a release         27.4     0        3.7       0        0     8,242
``views_3`` (BUFx2 on clk)   093795a views           27.1     0        -3.0      n/a      n/a   n/a
``signoff_17`` route         796e01b global route    18.7     0        7.5       0        n/a   n/a
``signoff_17`` (extracted)   796e01b sign-off        15.6     0        4.0       0        0     8,240
``eco_7`` (ECO extraction)   e48c50f ECO             -5.2     -11.3    4.0       0        0     n/a
``signoff_18`` (extracted)   8f9c485 sign-off        25.3     0        4.0       0        0     8,241
``release_7`` (extracted)    8f9c485 release         25.3     0        4.0       0        0     8,241
``signoff_19`` (extracted)   8f9c485 sign-off        25.3     0        4.0       0        0     8,241
============================ ======= =============== ======== ======== ========= ======== ===== ============
