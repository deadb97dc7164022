Design review findings
======================

The plan was read against the requirements alone, once for ordinary operation, once for limits,
errors and mode changes, and once for the budgets. A second reading of the plan worked six more cases
through it (D1 to D6). Each finding below has its failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs
in `design.json`.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 2 lanes a stripe line is 64 beats, so the line delay alone is 65 cycles against the
       48-cycle limit
     - medium
     - `LANES` stays a parameter, but only 4 signs off. The cell count is taken at 4 lanes.
     - `test=workload` prints `latency_cycles`, held to 48 by the goal `bench_latency_cycles`
   * - R2
     - Rows read at two edges, then the history enable falls: the capture register either
       overwrites the first row or loses the second, since the macro output turns unknown after an
       edge with `ce_in` low
     - high
     - `ce_in` and `ren_in` for an edge come from the next-state value of the capture stage's enable
     - `test=random` (random gaps and back-pressure) against the model
   * - R3
     - A registered ready on an output stream lets only every other beat leave, 2 pixels a cycle
     - high
     - Each ready pin drives its own output register's load enable, and each port has a sent flag
       in front of the shared skid FIFO
     - `test=workload` (`pixels_per_cycle` of 4.0), `test=disp_backpressure`,
       `test=hist_backpressure`
   * - R4
     - Settings sampled at `cur_tuser` deadlock the first beat or warp the first rows from the
       previous stripe's column, and a curve written in four writes can straddle a stripe start
     - high
     - Sets are committed whole into a queue of three. The vector unit takes the next one at its own
       stripe boundary, and the index travels with slots and beats
     - `test=settings` (sets committed in mid-stripe, back-to-back stripes with different columns
       and curves)
   * - R5
     - A slot freed after its last row pair is read is taken by block row `n+3` while lines 6 and 7
       of block row `n` are still blended
     - low
     - Offset, fraction and occlusion travel with each read. Occlusion forces the warped confidence
       to 0
     - `test=random` (occlusion, vectors changing every block, three block rows deep)
   * - R6
     - `rst_n` falls between edges with a ready and a valid high, and the sender retires a beat that
       the cleared input register never keeps
     - medium
     - Every ready and valid output and `reg_ack` is ANDed with its domain's synchronized reset
     - `test=core_reset`, `test=reg_reset` (no handshake completes while a reset is asserted)
   * - R7
     - Fills owed across a core reset alone arrive with the same tags as the new stripe's requests
       and build a tile from old and new rows
     - high
     - The fabric's tile channel is reset or drained with `rst_n`, and `FILLS_OWED` lets software
       quiesce the unit first
     - `test=core_reset`, whose fabric model drains its channel with the reset
   * - R8
     - Tag 52 at row 0 wraps to a live word of slot 0, row 9 of slot 5 lands in slot 6, and a
       duplicate replaces data under read
     - medium
     - A beat is written only if its slot is below 48 and waiting, its row below 9 and its row bit
       clear. Every other beat is discarded and counted
     - `test=fills` (bad tags, duplicates and late beats, with `FILL_DISCARDS` checked)
   * - R9
     - A core reset in mid-handshake raises `reg_ack` with cleared data, or lets a write be done
       twice
     - medium
     - The `reg_clk` side drops its request as soon as done is seen, `reg_ack` holds until `reg_req`
       falls, and the core reset clears the `clk` side only while the synchronized request is low
     - `test=core_reset`, `test=reg_reset` (register access across each reset and in the first cycle
       after it)
   * - R10
     - The regfile Liberty charges about 6 mW per line macro at full rate, against the 1 mW first
       assumed
     - medium
     - The grid over the east band is sized for the Liberty figure, and each regfile port clock
       passes a clock gate on its enable
     - Sign-off power and IR drop on the routed block
   * - R11
     - 12,290 um2 over 0.47 was taken as the die, but utilization counts over the core
     - medium
     - The core is sized from cells, taps and macros over 0.47 and fixed at RTL freeze
     - The project's floorplan check of utilization
   * - R12
     - With rows mapped by parity, row 8 of one tile and row 0 of the next share a pair, so
       row-interleaved fills stall reads (3.82 pixels a cycle)
     - medium
     - Row `r` of slot `s` lives in pair `(r + s) mod 2`, and a two-entry fill buffer writes whichever
       pending beat's pair is free
     - `test=fills` (in order, interleaved by row and out of order), with `pixels_per_cycle`
   * - R13
     - Resetting about 6,000 datapath flops costs an AND gate each and an 8,700-load reset net
     - medium
     - Only control state is reset
     - Gate-level runs from random starts, and the four-state run with no unknown control output
       after reset
   * - R14
     - A port register behind a section clock gate arrives 84 ps from one on a free leaf, against
       30 ps allowed
     - medium
     - No port register sits behind a clock gate, and each gated net gets its own balanced subtree
     - Sign-off clock and port skew checks
   * - D1
     - Blocks at the frame's right and bottom edges, and a vector of -1 pixel at `x = 0`, request
       history outside the frame. Confidence is the minimum of all four taps, so this matters even at
       fraction 0, and a bench that answers from its own model agrees with itself
     - high
     - Tile origins are signed. The fabric repeats the nearest frame pixel, luma and confidence, for
       every position outside the frame, and the model does the same
     - `test=edges` (tiles outside every frame edge, stripe column 0 and the last column)
   * - D2
     - The history clock ran only with a tile resident and FIFO room, so beats stayed in the
       pipeline after a frame's last tile, and a reset could not clear their valid bits without an
       edge
     - high
     - The history enable depends only on FIFO room, a missing tile inserts invalid beats, and every
       clock gate is open during a reset
     - `test=core_reset` (reset with the history pipeline holding beats and no tile resident, then a
       new stripe compared with the model)
   * - D3
     - After a core reset alone, a vector held by the motion estimator is taken for block 0, and
       every later vector goes to the wrong block
     - high
     - The SoC restarts the vector and current streams at a stripe start after a core reset. The
       unit discards current beats until `cur_tuser`
     - `test=core_reset` (current beats without `cur_tuser` sent after the reset)
   * - D4
     - A settings entry freed when it is taken is overwritten by a third commit while its stripe is
       still blended
     - high
     - An entry is freed only after its stripe's last beat has left the blend. A commit without room
       is ignored and counted
     - `test=settings` (three sets committed ahead, and a commit without room)
   * - D5
     - A row mask set at acceptance releases a block while its last row still waits in the fill
       buffer, so the row is read before it is written
     - high
     - The duplicate check stays at acceptance, but a row counts towards release only once its SRAM
       write has taken place
     - `test=fills` (row 0 of the next tile sent last, behind beats of the same pair)
   * - D6
     - An asynchronous reset assertion reaches the ready and valid outputs through their AND gates
       at any time, inside the neighbours' setup window
     - medium
     - Each reset is sampled by a synchronizer of plain flops for assertion as well as release, and
       the second flop drives both the synchronous resets and the output AND gates
     - `test=core_reset`, `test=reg_reset` (outputs change only at clock edges)
   * - A1
     - The plan joins M6 straps to the M8 mesh directly, but both layers run east to west and the
       grid generator places vias only at crossings (PDN-0179 on the first grid run)
     - medium
     - M7 straps, one pair every 20 um (every 40 um until the first routed drop of 3.12%), join M6
       to M8. This changes the grid, so it is listed here like the other findings
     - Grid run recorded in `runs/grid_m7_straps.rst`, sign-off grid and IR drop
   * - A2
     - The first floorplan turns the 84 um tile macros by 90 degrees to fit an 83.7 um core. The router
       then finds no access point for the first routed pin of each turned macro (DRT-0073), so the
       block cannot be routed in detail
     - high
     - The tile macros stand upright in two pairs, each facing a channel of its own, and the core
       takes 312 rows (84.24 um). This changes the floorplan, so it is listed here
     - Pin access on the floorplan (`runs/floorplan_upright.rst`), the project's floorplan check,
       and detailed routing
   * - A3
     - Upright pairs facing each other across a 13.5 um channel leave the channel without rows, so
       about 540 pin nets of each pair leave it on M6 over a macro, and global routing overflows over
       bank 0 without converging
     - high
     - Each pair stands back to back with its pins facing out, bank 0 to the west band, banks 1 and 2
       to a 70 um middle band, bank 3 to the east band. This changes the floorplan, so it is listed
       here
     - Global route probe (`runs/floorplan_back_to_back.rst`), the project's floorplan check, and
       global and detailed routing
   * - A4
     - The drop analysis charged each tile macro only its own Liberty power, below the 4 mW that the
       requirements assume, so the 1.85% of `signoff_3` left part of the macros' current out
     - low
     - The limits charge each tile macro at least 4 mW. The grid stays, since the drop is 1.94%
     - `runs/ir_tile_4mw.rst`, sign-off `ir`
   * - A5
     - Clock nets across a tile pair detour over its crowded top, which placement estimates miss, so
       13 port registers arrived up to 73.6 ps from the mean against 44.45 ps (`signoff_3`)
     - medium
     - The clock tree stage reads port register arrivals from global routes after its repair, moves
       late leaves up the tree and delays early port registers
     - `runs/cts_4.rst`, `make clock-report` at the tree and after routing, sign-off `clocks`
   * - A6
     - Repair at global route met hold and slew on estimates that extraction read up to 16.1 ps and
       20% worse, leaving six hold and ten slew misses (`signoff_3`)
     - medium
     - Margins derived from those differences (specification, Margins before routing), and an ECO
       stage that repairs on the detailed route's SPEF and routes only the changed nets
     - `runs/eco_2.rst`, sign-off `slack` and `electrical`
   * - A7
     - STATUS.IDLE read 1 while a stripe's first beat waited in the input port or skid register,
       against the interface's definition
     - medium
     - The input stage counts a held beat as busy
     - `test=core_reset` (STATUS checked on every read), mutant 20
   * - A8
     - The offset and pair selects' routed paths reach some loads at up to 2.33 times their distance
       from the driver, which the half-perimeter figure could not show
     - low
     - The check measures each connection, and the global route stage gives the select nets
       Prim-Dijkstra trees. With those trees five of the 20 longest nets still reached a load at over
       1.5 times its distance (worst 3.10 on a select net of 56 loads, `signoff_4`), so each half of
       each pixel slice has its own select registers per pair (RTL, 126 registers for 36). Three
       of the 20 still exceeded 1.5 (`signoff_5`, worst 2.03), on rows of M6 over the tile macros that
       the crossings fill and on detailed-routing trees; M6 then got a reserve of 0.10 and detailed
       routing the guides of one full global route, and 2 of the 20 still exceed it (`signoff_6`,
       worst 2.71 on a 3.05 um connection). The ECO stage now routes the nets over the bound again;
       on `signoff_6`'s build that left 1 of 20 (1.87, a net whose guides cross the tile macros on a
       far M6 row), and such a net now gets guides over its pin box. In the fresh-clone run
       `signoff_7` none of the 20 exceeds 1.5 (worst 1.50). Closed
     - `make align-nets`, `make align-nets-test`, `runs/route_5.rst`, `runs/signoff_5.rst`,
       `runs/signoff_6.rst`, `runs/eco_4.rst`, `runs/eco_5.rst`, `runs/signoff_7.rst`
   * - A9
     - The floorplan stage recomputed the outline from the synthesized area on every run, while the
       outline is fixed at freeze
     - low
     - The frozen die and core are written into the stage
     - The project's floorplan check, sign-off goal `die_area_um2`
   * - A10
     - Global placement at density 0.60 left the west band's foot and the east 35 um empty, so the
       rest of the core ran denser than 47%
     - low
     - Density 0.45 (specification, Placement)
     - Placement pictures of `signoff_4`, placement and global route slack
   * - A11
     - The ECO stage's router judged the clock nets' double-spacing rule on wires and vias that the
       first route had placed by the default rule: about 200 M1 and M2 markers across the die, which
       sign-off's DRC does not find, stood through every iteration and led to DRT-1231 on a pin that
       the ECO had not touched, so the stage left the routed database unchanged (`signoff_4`)
     - medium
     - The ECO stage takes the rule off the clock nets before its route, and on DRT-1231 unroutes the
       named pin's nets and routes again
     - `runs/eco_3.rst`, `runs/eco_3_signoff.rst`, sign-off `slack` of `runs/signoff_5.rst`
   * - A12
     - The clock tree stage's port-register pass estimated a moved leaf from the arrival at the net
       above; leaves with a far buffer, and nets that took several moved leaves, came out later, leaving
       7 port registers over 44.45 ps at the tree on the replicated selects' placement
     - medium
     - A second pass from the measured arrivals, on port registers over 36 ps from the mean
     - `runs/cts_5.rst`, `make clock-report`, sign-off `clocks` of `runs/signoff_5.rst`
   * - A13
     - Seven mutants survive every bench run (23 of 30 caught against 26). Six leave every port
       unchanged and one moves only the fill handshake by a cycle. Five of them break an internal
       rule of the specification: a regfile write clock that runs at edges without a write (two), a
       clock gate closed during a reset, an enable chain bit that a reset does not clear at its
       first edge, and a slot released while its last row waits in the fill buffer
     - low
     - None in the design, since no port value shows them. The RTL asserts those rules (specification,
       Verification), and each assertion fails on its survivor written into the RTL by hand, but
       sign-off's mutant runs simulate the netlist that Yosys writes from the RTL read without
       assertions, so they cannot count. Six survivors are proved by k-induction to change no port
       (1, 2, 8, 12, 15 and 19), and survivor 27's read margin is proved. The count stays open in
       `signoff/pending`. Two review draws catch 28 and 27 of 30, and their survivors showed bench
       gaps: stripes of at most 8 block rows, no release of slot 29 that waits on a late row 7, and
       no `STATUS` read while a vector waits for a commit. Own long-stripe and register runs now
       cover them (`runs/bench_gaps_1.rst`)
     - `runs/mutants_2.rst`, `runs/mutants_3.rst`, `runs/assertions_1.rst`, `runs/mutants_4.rst`,
       `runs/mutants_5.rst`, `runs/bench_gaps_1.rst`, `runs/mutants_6.rst`, `make mutant-proofs`,
       `make long-stripes`, `make register-edges`, sign-off `mutants`
   * - A14
     - In `signoff_8` 8,796 of the 61,641 placed cells (641 um2 of 8,568) are hold buffers, all
       `BUFx2`. Traced to their paths, most repaired endpoints keep 24 to 40 ps of hold slack at
       extraction: the clock tree stage repaired hold before its port register passes moved leaves,
       scan steps crossed 1,413 leaf boundaries, and the don't-use list barred the kit's hold buffers
     - medium
     - Hold is repaired once after the tree's last edit, the chains are stitched again along the
       tree, and hold repair alone takes the hold buffers (specification, Hold buffers). Hold cells
       are held to 4,000 and 320 um2
     - `runs/hold_2.rst`, `runs/hold_3.rst`, `runs/hold_4.rst`, `runs/signoff_9.rst`, `runs/signoff_10.rst`, `runs/signoff_16.rst`
       (3,641 hold cells, 309.0 um2), `make hold-cells`
   * - A15
     - A stripe of 4 block rows followed by another: the first block row of the second stripe uses
       the slots of the first stripe's last block row, so its tiles are requested only after that
       row has been read, and its first beat waits 239 cycles (`cur_tready` low for 67 cycles
       against the bench's 40 at a stripe end). Any stripe of 3k + 1 block rows does this
     - low
     - None in the RTL, since the slot number is part of every tile request and a new slot rule
       would change the interface. The specification and the integration note state the wait.
       Frames of 4,320, 2,160 and 1,080 lines have multiples of 3 block rows
     - `runs/bench_gaps_1.rst` (the tall workload run of `make long-stripes` shows 191 cycles after
       a stripe of 1,024 block rows)
   * - A16
     - A `COMMIT` is cut off by a register-clock reset after the `clk` side has performed it, and the
       master starts it again as the interface asks. The set is queued twice, and every later stripe
       runs with the settings of the stripe before it. A cut-off clear of `FILL_DISCARDS` or
       `COMMIT_DROPS` is repeated the same way and loses the counts in between
     - high
     - A registered `reg_ack` crosses to `clk`, a performed write stays unanswered until it arrives,
       and the restart of an unanswered write is acknowledged without writing again (interface,
       Register handshake)
     - `test=commit_restart`
   * - A17
     - The SRAM macros' hold checks take no derate, so every hold check at a macro pin uses the
       typical view's 50 ps at SS and at FF. The worst hold of `signoff_16`, +3.74 ps at FF on the
       write data of a tile macro, is about -1.3 ps with the 10% derate of the timing budgets
     - medium
     - The constraints derate the macros' hold times by 10% (the early check derate), and the flow
       repairs hold against it
     - `runs/signoff_17.rst`, `runs/signoff_18.rst` (hold +3.99 ps at FF, +6.35 ps at the tile macros'
       write data, with 55 ps hold times)
