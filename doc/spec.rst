Cumbresa-SRU specification
==========================

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor. It blends each upscaled current luma pixel with a motion-compensated history pixel taken
from the previous output frame, weighted by how well their 3x3 neighbourhoods match, and returns a
display pixel and an updated history pixel with its confidence. The SoC carries one unit, for luma
only.

It is built as one flat ASAP7 hard macro at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) with eight SRAM
macros. The weighted-mean update, the matching-error weights and the table-based division follow
"Real-Time Image Super Resolution Using an FPGA" (Bowen and Bouganis), sections 3.1, 3.3 and 4.1.2.
Line delays for 3x3 windows at video rate follow the thesis on hexagonal sampling and a pipeline
processor element, chapter 8.

The ports, registers and every ordering rule seen at the ports are in `interface.rst`. This document
gives the function, the units, the sizes and the budgets. The reference model in `model/` computes
exactly what is written here.

Names
-----

======================== ==============================================================
Item                     Name
======================== ==============================================================
Top module, level        `sru`
Core clock, reset        `clk` (889 ps), `rst_n` (active low)
Register clock, reset    `reg_clk` (5 ns or longer, asynchronous to `clk`), `reg_rst_n`
Timing modes             `func`, `shift` (scan shift, both clocks at 10 ns)
Sizing parameter         `LANES` = 4
======================== ==============================================================

`LANES` stays a parameter, but only 4 meets the latency limit. At 2 lanes a stripe line is 64 beats,
so the line delay alone is 65 cycles against 48, and 3 lanes do not divide the 8-pixel block.

Frame, stripes and blocks
-------------------------

Coordinates are in output (8K) pixels, x to the right and y downwards. The unit works on vertical
stripes 128 pixels wide, one at a time and top to bottom. A stripe is given by its column
`STRIPE_COLUMN` (left edge `x0 = 128 * STRIPE_COLUMN`) and its height in 8-line block rows. A stripe
line is 32 beats of four pixels, and beat `k` of a line holds pixels `x0 + 4k` to `x0 + 4k + 3`, lane
`i` holding pixel `x0 + 4k + i`.

The stripe is cut into 8x8 blocks, 16 to a block row. Block `(n, c)` has its top-left pixel at
`(x0 + 8c, 8n)`, where `n` counts block rows from the top of the stripe.

Pixel formats
-------------

* Current luma: 10 bits, unsigned. It is taken as 10.2 (`4 * C`) wherever it meets history.
* History pixel: 16 bits, luma in 10.2 (12 bits) in [15:4] and confidence (0 to 15) in [3:0].
* Display luma: 10 bits.

Motion vectors and tiles
------------------------

The motion estimator gives one vector per block, in block raster order inside the stripe. A vector
holds `vx` and `vy`, signed 16-bit, in 1/8 pixel. Each component splits into an integer part and a
fraction: `ix = vx >> 3` (arithmetic, so rounded down) and `fx = vx & 7`, and the same for `y`. The
output pixel `(x, y)` of the block takes its history from position `(x + ix + fx/8, y + iy + fy/8)`.

Each block needs a history tile of 9 rows by 16 pixels. Its origin is

* `ox = x0 + 8c + (ix & ~7)`, so the block's columns start at offset `ix & 7` (0 to 7) in the tile,
* `oy = 8n + iy`.

Both are signed 16-bit, computed modulo 2^16. Origins may lie outside the frame. The tile fetcher
of the SoC repeats the nearest frame pixel, luma and confidence, for every position outside the frame,
that is the pixel at the position with x and y each clamped to the frame (`interface.rst`). The unit holds no frame size, so it can't clamp itself.

Occlusion
---------

Block `(n, c)` is occluded when either component of its vector differs from the same component of
its left neighbour `(n, c-1)` or its upper neighbour `(n-1, c)` by more than `OCC_THRESHOLD` (1/8
pixel, unsigned 16-bit). Differences are taken exactly (17 bits). A block in column 0 has no left
neighbour and a block in block row 0 has no upper neighbour, because neighbours are looked for only
inside the stripe.

Warp
----

For output line `l` (0 to 7) of block `(n, c)`, beat half `h` (0 or 1) and lane `i`, let
`j = (ix & 7) + 4h + i`. The four taps are tile pixels `T[l][j]`, `T[l][j+1]`, `T[l+1][j]` and
`T[l+1][j+1]`, with luma `L` and confidence `K`:

* `Lw = ((8-fx)(8-fy) L00 + fx(8-fy) L01 + (8-fx) fy L10 + fx fy L11 + 32) >> 6`, 12 bits.
* `Kw = min(K00, K01, K10, K11)`, over all four taps including those with zero weight, and 0 for an
  occluded block.

Line windows
------------

Compare and blend look at the 3x3 neighbourhood of each pixel in both the current and the warped
history stripe. A neighbour outside the stripe repeats the nearest pixel of the stripe: columns are
clamped to `x0` and `x0 + 127`, and lines to the stripe's first and last line. The window never
reaches into the next stripe.

Compare
-------

For the pixel at `(x, y)`, with `C` the current and `H` the warped history luma over its 3x3 window:

* `SAD = sum |4 C - H|` over the nine positions (16 bits, at most 36,855),
* `Cmin = 4 min(C)` and `Cmax = 4 max(C)` over the window.

Blend
-----

* `index = min(31, SAD >> SAD_SHIFT)`.
* `w = CURVE[index]`, 4 bits, from the stripe's programmed 32-entry weight curve.
* `wh = min(w, Kw)`, with `Kw` the warped confidence at the centre. An occluded block has `Kw = 0`,
  so its history weight is 0.
* `wc = CURRENT_WEIGHT` (0 to 15).
* `f = F[wh][wc]`, the blend fraction in 1/256 from a fixed 256-entry table:
  `F = floor((512 wc + wh + wc) / (2 (wh + wc)))`, which is `256 wc / (wh + wc)` rounded half-up,
  and `F = 256` where `wh = wc = 0`. `f` is 9 bits (0 to 256).
* `hc = min(max(Hw, Cmin), Cmax)`, the centre warped luma clamped to the current 3x3 range.
* `c = 4 C` at the centre.
* `r = ((256 - f) hc + f c + 128) >> 8`, which is `hc + f (c - hc) / 256` rounded half-up. Both
  `hc` and `c` are at most 4092, so `r` is at most 4092 and the result needs no saturation logic.
* New confidence `k = min(15, wh + wc)`.
* History out: `{r, k}`. Display out: `(r + 2) >> 2`, rounded half-up, at most 1023 for the same
  reason.

Stripe settings
---------------

A set of stripe settings holds `STRIPE_COLUMN`, `STRIPE_ROWS`, `OCC_THRESHOLD`, `SAD_SHIFT`,
`CURRENT_WEIGHT` and the 32-entry weight curve. Software stages a set in registers and commits it with
one write. Committed sets wait in a queue of three entries. The vector unit takes the oldest set at its
own stripe boundary, and the entry's index travels with the stripe's slots and beats to the current
path and the blend, which read the entry by index. An entry is freed only after its stripe's last
beat has left the blend, and the room bit in `STATUS` follows from that. A commit without room is
ignored and counted (`COMMIT_DROPS`).

Units
-----

The history path turns vectors and tile fills into a stream of warped history beats in the order of
the current stream. The current path pairs each current beat with its history beat, builds the 3x3
windows, compares, blends and sends the result to both output ports.

=========================== ====================================================================
Unit                        Function
=========================== ====================================================================
`sru_vector`                Vector intake, occlusion, slot allocation and tile requests, fill
                            acceptance with row masks, block release and slot free
`sru_tile_buffer`           Four `fakeram_256x128` banks, the access schedule, the two-entry fill
                            buffer and the read capture registers
`sru_align`                 Pair select and rotation of 16 pixels into the 9-pixel window
`sru_warp`                  Bilinear interpolation, one per lane
`sru_history_fifo`          Run-ahead FIFO, 12 beats in flops
`sru_line_buffer`           Two-line delay for the 3x3 windows (current and history copies)
`sru_compare`               3x3 SAD and the current range
`sru_blend`                 Weight curve, fraction table, clamp, blend, rounding
`sru_output`                Skid FIFO, display and write-back output registers
`sru_registers`             Register block, `reg_clk` handshake and the settings queue
Wrappers                    `sru_sram_tile`, `sru_sram_line_current`, `sru_sram_line_history`,
                            `sru_clock_gate`, `sru_synchronizer`, `sru_reset_synchronizer`
=========================== ====================================================================

Slots and fills
~~~~~~~~~~~~~~~

The tile buffer holds 48 slots, three block rows of 16 tiles. Block `(n, c)` uses slot
`(n mod 3) * 16 + c`, with `n` counted from the top of its stripe. A slot is requested once it is
free, filled, released to the history path when all nine rows have been written into the SRAM, and
freed after the history path has read the block's last row pair (rows 7 and 8). The block's offset,
fraction and occlusion are read out with each row and travel with it, so nothing after the read looks
up slot state.

Because `n` restarts at each stripe, a stripe of 3k + 1 block rows ends on the slots where the next
stripe starts. The next stripe's first tiles are then requested only after the last block row has
been read, and its first beat waits for their fills. When the fabric returns the tiles one after
another at a fill latency of 48 to 64 cycles, the wait is 239 cycles against 46 after any other block
row count (`runs/bench_gaps_1.rst`), and it is longer when the fabric interleaves their beats. After a
stripe of 3k + 2 block rows the next stripe's second block row uses the last block row's slots and is
requested only after that row is read, so that stripe's line 8 can wait for fills too. Such waits
have no resident tiles, so the 48-cycle latency does not apply to them. Frames of 4,320, 2,160 and
1,080 lines have multiples of 3 block rows.

A fill beat is written only if its slot is below 48 and waiting, its row is below 9 and its row bit is
clear. The row bit is set at acceptance, so a duplicate is rejected at once. A row counts towards the
block's release only after its SRAM write has taken place. Every other beat is accepted and
discarded, and counted in `FILL_DISCARDS`.

Tile buffer layout and access schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile row of 16 pixels takes two 128-bit bank words, pixels 0 to 7 in the lower bank of a pair. Row
`r` of slot `s` lives in pair `(r + s) mod 2` (pair 0 is banks 0 and 1, pair 1 is banks 2 and 3), at
word `5s + r/2`. A tile uses 5 words in one pair and 4 in the other, and 240 of 256 words per bank.

For each line `l` of a block row the history path reads, block by block, the row of rows `l` and
`l + 1` that lies in pair 0 and then the one in pair 1. Reads therefore alternate between the pairs
every cycle, and each cycle leaves the other pair free for a fill write. The fill buffer has one
entry for each pair and a skid register, and writes a waiting beat in a cycle that leaves its pair
free. With the slot-dependent pair, consecutive rows of one tile, row 8 of one tile and row 0 of the
next, and row-interleaved returns from several tiles all alternate pairs. A block row needs 144 fill
beats in 256 cycles, 72 on each pair against 128 free cycles, when each tile's rows arrive in order.
While the stream runs each pair is free only every other cycle, so no small buffer takes every order
at full rate.

SRAM read data is registered at once. A bank is enabled for an edge only when its capture stage will
load at the next edge, because the macro's output turns unknown after an edge with `ce_in` low.

Flow control
~~~~~~~~~~~~

No stall net reaches thousands of loads. Each inner pipeline section advances on one registered
enable, applied through clock gates, and the output skid FIFO covers the enable's one-cycle delay.
The history path's enable depends only on room in the run-ahead FIFO, and a block that is not yet
resident inserts invalid beats, so the pipeline drains by itself and no beat is stranded. The current
path takes a beat only while its enable is high and the history beat it needs is in the run-ahead
FIFO. During a reset every clock gate is held open, so flops with synchronous reset see edges.

Only control state is reset: valid bits, pointers, counters, slot masks, registers and port
handshake flops. Datapath registers have no reset.

Stripe end
~~~~~~~~~~

The last line of a stripe has no line below it, so the unit flushes it after the stripe's last beat
with the line repeated below itself. The unit may hold `cur_tready` low for a few cycles at a stripe
boundary while it does so (see `interface.rst`).

Latency and throughput
----------------------

Throughput is one beat per cycle with tiles resident, 4 pixels per cycle or 4.5 Gpixel/s at 1.125
GHz, against 4.0 Gpixel/s for 8K at 120 Hz. Only a stripe's first line can lose up to two cycles, when
the history path waited for one of the stripe's first tiles (interface, History and display out). The output for a pixel needs its right and lower
neighbours, so it waits for the beat one line and one beat later.

====================================================== ======
Step                                                   Cycles
====================================================== ======
Line delay (32 beats) and the right neighbour's beat   33
Input port register and item register                  2
Transport, line-buffer read and capture                2
Compare: absolute differences, column sums, lane sums  3
Blend: curve index, curve and clamp, fraction, product 4
Output skid FIFO and output register                   2
Total (limit 48)                                       46
====================================================== ======

The bench reports `FIGURE pixels_per_cycle` from the steady part of the sustained workload and
`FIGURE latency_cycles`, the largest input-to-output latency seen in that run.

Clocks, resets and test
-----------------------

* `clk` enters on the west edge. The tree is a balanced trunk to the block centre, then east and
  west branches, so that port registers on the three data edges arrive within 30 ps of the mean.
  Port registers of the data interfaces hang on free branches. Each clock gate's net gets its own balanced subtree. SRAM
  clock pins hang on the register tree, and each regfile port clock passes a clock gate on its enable.
* `reg_clk` clocks only the register port's handshake side.
* Each reset is sampled by a two-flop synchronizer of plain flops in its own domain, for assertion
  and release. The second flop drives the synchronous resets and the AND gates on the ready and
  valid outputs, so the neighbours only ever see outputs timed from the clock.
* Scan uses muxed-D flops in 16 chains balanced within 10 flops, shifted at 100 MHz on both clocks.
  All `reg_clk` flops lead chain 0 and pass to the `clk` flops through one lockup latch. No chain
  ends on a synchronizer's first stage, and the reset synchronizers stay off the chains. Chains are
  stitched by place before the clock tree. Once the tree is built, the `clk` flops are stitched again
  in the order of a depth-first walk of it, a leaf's flops nearest first and then the nearest sibling
  leaf, and cut into chains of the same lengths, so that most shift steps stay under one leaf buffer
  and the rest cross between siblings. The chain ends drive `scan_out` and so count as port registers;
  some of them sit behind clock gates.

Verification
------------

The testbench judges the unit at its ports against the reference model. Four rules of this
specification leave no trace at the ports, so the RTL asserts each of them in the module where the
rule lives. A failed assertion ends a bench run with an error, so the run fails.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Rule
     - Module
     - Assertion label
   * - Each regfile port clock passes a clock gate on its enable, so outside a reset and scan shift
       the write clock pulses only at an edge with a write
     - `sru_sram_line_current`, `sru_sram_line_history`
     - `write_clock_at_write`
   * - During a reset every clock gate is held open (regfile port gates)
     - `sru_sram_line_current`, `sru_sram_line_history`
     - `port_gates_open_in_reset`
   * - During a reset every clock gate is held open (run-ahead FIFO entry and head gates)
     - `sru_history_fifo`
     - `entry_gate_open_in_reset`, `head_gate_open_in_reset`
   * - Only control state is reset, and the history enable chain is control state, so its four bits
       are 0 one edge into a reset
     - `sru_history_sequencer`
     - `enable_chain_clear_in_reset`
   * - A slot is released only after all nine rows have been written into the SRAM, counted by a
       scoreboard at the bank pins
     - `sru_history`
     - `slot_released_after_rows_written`

The committed cases have stripes of at most 8 block rows at columns 0 to 2, as the testbench's
arrays allow. `make long-stripes` runs the testbench, in a copy with larger arrays, on a stripe of
1,024 block rows, one of 540 and stripes at columns 31, 32 and 59 of a 7,680-pixel frame, so that
every bit of the block row count, the stripe column and the tile origin is used. `make register-edges`
reads `STATUS` while a vector waits in its port register with no set committed, where `IDLE` must read
0, and runs `FILL_DISCARDS` and `COMMIT_DROPS` past their saturation values, which no testbench run
does. Each has a test target that changes one line of a copy of the RTL and
must fail (`runs/bench_gaps_1.rst`).

The assertions, with the state that the chain and release checks keep, stand behind
`ifndef SYNTHESIS`. Yosys defines `SYNTHESIS` in every read, so synthesis, the k-induction proofs
and sign-off's mutant build see none of them, while Verilator (the testbench) and Icarus (the
four-state run) simulate them. The guard keeps the synthesized netlist exactly as it was. Without
it, a check variable that Yosys reads and then removes as unused still reorders the module, and the
netlist came out different (`runs/assertions_1.rst`). Sign-off's mutant runs simulate that netlist,
so the assertions do not count towards the mutant figure.

Floorplan
---------

The outline is a 4:1 rectangle with its long edges north and south. The block sits between the memory
fabric (north) and the display enhancement pipe (south).

================ ===============================================================================
Band             Contents
================ ===============================================================================
West             Pins for current, vectors, register port, clocks and resets. Vector unit,
                 register block, synchronizers, current input register
Centre           Tile macros upright across the full core height, in two pairs that stand back to
                 back with their pins facing out: bank 0 faces the west band, banks 1 and 2 face
                 the middle band, bank 3 faces the east band. The middle band (70 um) holds the
                 rotator, warp and run-ahead FIFO. Fill pins on the north edge above the cluster
East             Line macros, window registers, compare, blend and output. Write-back pins on the
                 north edge, display and scan pins on the south edge
================ ===============================================================================

Utilization counts cells, taps and macros over the core. The macros take 6,290 um2 (four tile macros
of 16.72 x 84 um, two 6.08 x 16.8 um and two 8.36 x 28 um line macros). The outline is fixed at RTL
freeze from the measured area at 47% utilization.

Size
----

The first synthesis of the full RTL at `LANES` = 4 (run `place_1`) gave 50,410 standard cells, so the
planned size is corrected from the first estimate of 48,000 to 50,400 cells. The RTL was frozen at
commit 49cfe56 (50,933 cells, run `place_3`) and changed twice after that, each time for a failing
check: the output flags after reset (43c406f) and the registered curve index (5ca7fb8). Synthesis of
5ca7fb8 (run `place_6`) gives 51,548 cells of 6,621 um2, and 7,490 um2 with every flop counted at its
scan-flop size, against the 6,000 um2 first estimated.

The outline follows from that measured area:

=============================== ==========
Area                            um2
=============================== ==========
Standard cells, scan flops      7,490
Taps                            155
Macros                          6,290
Total                           13,935
Core at 47% utilization         29,649
=============================== ==========

A 4:1 core of that area is 351.22 x 84.51 um on the placement grid, in a die of 355.32 x 88.83 um
with margins of about 2 um for the pins and the power ring. The upright tile macros are 84 um high,
so the core can never take fewer than 312 rows (84.24 um).

The first floorplan turned the tile macros by 90 degrees into a 2x2 cluster against the north edge,
with one channel between the pairs, to fit a core of 83.97 um. The detailed router finds no access
point for the first routed pin of every turned tile macro (DRT-0073, `runs/route_1.rst`), whatever its
place, orientation or neighbours, and reaches every pin of an upright one. The macros therefore stand
upright.

Upright pairs facing each other across a 13.5 um channel left the channel without rows (a row piece
under 14 um gets no tap), so every address, write data and read net of two macros left the channel on
M6 over a macro: global routing of the placed design overflowed by 7,105 on M2, M4 and M6 over bank 0
and did not converge (`runs/route_2.rst`, `runs/floorplan_back_to_back.rst`). Standing each pair back to
back puts a band of rows in front of every macro's pins, so their M4 pin tracks run straight on into
the logic; the same probe then left 81.

Power grid and layers
---------------------

Signals use M1 to M7. The grid has M1 and M2 followpins, M5 and M6 straps over the logic and the
macros, sparse M7 straps, and an M8 and M9 mesh, with the block's supply pins on M9. M6 and M8 both
run east to west, and the grid generator places vias only where straps cross, so M6 reaches M8
through M7 straps, one pair every 20 um, which take about 8% of the M7 tracks (signals use under 1%). The static drop limit is 3% per
rail. Each tile macro counts at no less than 4 mW and each line macro at its Liberty figure (about
5 to 6 mW at full rate, against the 1 mW first assumed). LVT is the base library, and SLVT is held to
32% of cells.

Timing budgets
--------------

Setup is signed off at SS with 5% OCV, early and late, and 27 ps uncertainty. Hold is signed off at
SS and FF with 8 ps uncertainty. The SRAM macros have typical views only, so their arcs take a 10%
derate: the tile macro's 218 ps clock-to-output counts as 240 ps, and its 50 ps setup and hold times
as 55 ps each.

================================= ==========================================================
Path                              Budget at SS
================================= ==========================================================
Register to register              889 - 27 = 862 ps, less 5% derate on the path
West inputs (`cur_`, `mv_`)       889 - 355 - 27 = 507 ps from pin to input register
North ports (`fill_`, `treq_`,    889 - 400 - 27 = 462 ps, pin to register or register to pin
`hist_`)
South display port (`disp_`)      889 - 315 - 27 = 547 ps
Register port on `reg_clk`        5000 - 2500 - 27 = 2473 ps
================================= ==========================================================

The ready input of each output stream drives the load enable of its own output register, so that
path gets the same budget as the port's other inputs.

Closure
-------

Placement
~~~~~~~~~

Global placement runs at a target density of 0.45, a little under the share of the free core that the
cells take after the tree and repair. At 0.60 the placer packed the logic towards the ports and macros
and left the foot of the west band and the east 35 um of the core empty, so the rest ran denser than
the outline's 47%. At 0.45 the logic covers the core, and placement setup on the same scan database
rose from +58.1 to +85.9 ps (0.50 gave +78.3 ps).

Port registers on the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival, so every port register must lie within 44.45 ps
(5% of the period) of it at SS, TT and FF. Clock nets that cross a tile pair run over its crowded top
and take detours that placement estimates miss: in `signoff_3` a level-five net from the middle band to
the west band ran 200 um for 80 um of span, and its registers arrived 66 ps late where the tree stage
had estimated 18 ps. Global-route parasitics put the same registers at 70 ps, within 8 ps of
extraction for every port register. The clock tree stage therefore routes the design globally once the
tree is built and read the port registers' arrivals from those routes. A leaf whose port registers are
more than 25 ps late has its buffer moved up the tree, and port registers more than 25 ps early take a
delay buffer for each 38 ps. A moved leaf can land away from its estimate, since its buffer may then
drive a long wire from the net above, and leaves moved onto one net load it. The stage therefore
repairs, legalizes, routes the clock nets globally again and makes a second pass from the measured
arrivals, on port registers more than 36 ps off, which leaves 8 ps for the difference between global
routes and extraction (`runs/cts_5.rst`: 46.9 ps after one pass, 34.6 after two, on the placement of
the replicated selects).

Leaves moved one by one onto one net load it. In the closure trial of the new hold repair
(`runs/hold_3.rst`) the second pass moved four display leaves of one level-five parent, each onto the
level-three net above it, and that net's added load left the parent's other leaves 41.0 ps late on
global routes and 49.7 ps late at extraction. Late leaves that share a parent therefore move together:
the parent's buffer goes up one level, which adds one input to the net above in place of one for
each leaf, wherever every port register below the parent then lies within the pass's threshold of
the mean; otherwise its leaves move one by one as before. On `signoff_8`'s placement the first pass so
moved four parents and the second two, and the port registers ended 32.7 ps from the mean on global
routes (0 over 44.45).

Margins before routing
~~~~~~~~~~~~~~~~~~~~~~

Repair at global route works on estimated wires. The margins follow from the differences between the
global route estimates and sign-off's extraction on the same endpoints and pins of `signoff_3`, and
for hold of `signoff_8` on the endpoints that no later stage repaired (`runs/hold_2.rst`):

=============== ===================================== ============= ==================
Check           Estimate against extraction           Margin         Stage
=============== ===================================== ============= ==================
Setup at SS     up to 44.3 ps worse (`signoff_2`)     25 ps          global route
Hold at FF      up to 20.2 ps worse, 52 of 14,350      15 ps          global route
                endpoints over 15 ps (`signoff_8`)
Hold at SS      up to 21.6 ps worse (`signoff_8`)      15 ps          global route
Slew            up to 20% higher                       20%            global route
=============== ===================================== ============= ==================

What extraction still finds is repaired by the ECO stage on the routed database, with a hold margin of
4 ps and a slew margin of 5%, since its timing reads the detailed route stage's SPEF, which matches
sign-off's figures exactly on the same database. The SPEF is read before the SDC, because the SDC picks
the port budgets' reference register from the clock arrivals when it is read. Its setup margin is
23 ps: the hold work's +20 ps target at SS, 1 ps for the nets that it routes again, and 2 ps because
with both corners loaded the reference register is the one nearest the mean at both, which lay 2.3 ps
before sign-off's SS reference in `signoff_17` (`runs/signoff_17.rst`). Its hold repair may not take a
path below that. With a 5 ps setup margin and none in hold repair, `signoff_9` read +20.19 ps before the ECO stage
and +19.97 ps after it, as sign-off did; with 21 ps, the stage sized up one cell on that path and read
+28.16 ps after its reroute on the same database (`runs/eco_6.rst`).

Before its route, the ECO stage takes the tree builder's double-spacing rule off the 77 clock nets
that carry it. Reading the routed database back, the router judges that rule on vias and wires that
its first route placed by the default rule, and about 200 such markers, which sign-off's DRC does not
find, stood through every iteration and led to DRT-1231 on an untouched pin (`runs/eco_3.rst`). The
clock wires keep the spacing they were routed with; only a clock net that the ECO reroutes would take
the default rule.

The ECO stage also runs the project's alignment-network report on the detailed route's database, and
each of the network's 20 longest nets with a load over 1.5 times its distance loses its wires and
routes again with the ECO's own nets, along its guides. Routed on the finished block, a many-load net
takes a tree of its own instead of the chain that the block's first route left: in `signoff_6`'s build
the select net `net3178` went from 2.71 to 1.31 (`runs/eco_4.rst`). A net whose guides themselves
detour follows them again, such as `net3090`, which crossed the tile macros on an M6 row 9 um below
its driver (1.87). So a listed net with a connection over the bound across a tile macro keeps only
its M1 guides at the pins and gets guides on M2 to M6 over the box of its pins, in whole global-route
cells, and the router takes the free M6 tracks beside its pins: on the routed database of `eco_4`,
169 of the 328 M6 tracks clear of the straps between y 14 and 38 ran free over that net's whole span.
With the box, `net3090` went from 1.87 to 1.47. A net whose connections over the bound stay beside
the macros keeps its guides, since given the box the select net fell back to its chain (2.73); with
both rules the report passed on that build, worst 1.50 (`runs/eco_5.rst`), and so it did in the
fresh-clone run `signoff_7`, whose ECO stage wrote the same database.

The reroute along a net's own guides is no sure fix for a detailed-routing tree. On the database of
`hold_1` (`runs/hold_1.rst`), which differs from `signoff_7` only in its hold buffers, `net3178` was
listed after the detailed route and still reached a load at 2.65 times its distance after the ECO
stage routed it again. The ECO rule is a known weakness of the flow, and a layout change that moves
the network's nets has to meet the bound by its cause, the tree that the router builds for a many-load
net, and not count on the ECO stage.

Hold buffers
~~~~~~~~~~~~

In `signoff_8` hold repair left 8,796 `BUFx2` (641 um2), one cell in seven. `make hold-cells` traces
each hold cell to the worst hold path through it and classes the path (`runs/hold_2.rst`). Scan steps
took 2,048 of those cells, register-to-register paths without logic 2,401, paths through logic 2,146,
input ports 1,624 and the SRAM pins 577, and hold bound at FF for all but 154 cells. Most repaired
endpoints kept 24 to 40 ps of hold slack at extraction, against margins of 10 and 15 ps, because the
clock tree stage repaired hold before its port register passes moved leaves up the tree or delayed
them, and because a scan step between leaves of different branches pays the 5% derates on the clock
paths below their common buffer. The estimates themselves were not pessimistic on the median.

The flow now works on those causes:

* The clock tree stage repairs hold once, after the tree's last edit, to zero slack on the placement
  estimate. The global route stage repairs again with its 15 ps margin, and the ECO stage with 4 ps
  on extraction (Margins before routing).
* After the tree is built, the core flops are stitched again along a depth-first walk of it (see
  Clocks and resets). On `signoff_8`'s placement, 978 shift steps cross between leaves, against 1,413.
* Repair takes the kit's LVT hold buffers, and only during hold repair, so that no other repair uses a
  slow buffer as a repeater. Repair uses the one master with the most delay for its area. At the tree,
  where misses reach 80 ps, that is `HB4xp67` (about 31 ps at FF in 0.102 um2, against 13 ps in
  0.073 um2 for a `BUFx2`). After global route most misses are under 15 ps, so those stages offer
  only `HB1xp67` and `HB2xp67`, and one `HB2xp67` (about 17 ps, 0.073 um2) covers a miss there.
  Their SLVT copies stay barred.

Judged at global route on `signoff_8`'s placement, the hold cells came to 3,272 (1,656 `HB4xp67` and
1,616 `HB2xp67`, 286.8 um2) against 8,777, with setup at +36.0 ps and no overflow (`runs/hold_2.rst`).
Carried through routing and sign-off in a trial, that layout kept 3,273 hold cells (286.9 um2), with
setup at +45.9 ps, hold at +4.1 ps and 71.25 mW against 72.21, but missed the port register skew
(49.7 ps) and the alignment bound on one select net (`runs/hold_3.rst`). Both stay open.
The closure run `signoff_9` (`runs/signoff_9.rst`), from a fresh clone with the port register pass by
parents and the select split (`runs/hold_4.rst`), kept 3,641 hold cells in 309.0 um2 (2,147 `HB2xp67`
from the global route stage, 1,494 `HB4xp67` from the tree stage), against 8,796 `BUFx2` in 641.2 um2,
with 56,534 placed cells against 61,641 and 71.21 mW at TT against 72.21 (-1.00 mW). By class, scan
steps hold 390 cells, register-to-register paths without logic 1,095, paths through logic 826, input
ports 816 and the SRAM pins 514 (`make hold-cells`). Hold at extraction was +8.7 ps at SS, +10.3 at TT
and +4.0 at FF, and setup at SS +19.97 ps, which the ECO stage's setup margin now covers (Margins before
routing). The global route stage adds more `HB2xp67` than in the first trial at that stage (2,126
against 1,616). On the same placement, the port register pass by parents adds 204 to 215 of them and
takes 79 `HB4xp67` out of the tree stage, for 9.1 ps of port register margin at the tree, and the
select split adds 3 to 14. The other 292 lie between the trial's scripts, which were not kept, and the
committed stages before both changes (`runs/hold_5.rst`). The closure run `signoff_10` (`runs/signoff_10.rst`), from the same
stages with the ECO stage's setup margin, kept the same 3,641 hold cells in 309.0 um2 and 71.21 mW, with
setup at SS +28.16 ps and hold at +4.0 ps, and is release 1.2. The closure run `signoff_11`
(`runs/signoff_11.rst`) repeated its databases byte for byte on another machine.
Until 6a523fe the clock tree stage deleted the old scan step buffers in an order that followed the
heap's addresses, so the repair cells could take other database slots from one process to the next and
the routes then differed (`runs/repeat_1.rst`); from 6a523fe the order goes by name, and the flow
builds the layout of `signoff_14` (`runs/signoff_14.rst`), with the same cells at the tree, setup at SS
+27.39 ps, hold +3.74 ps, the same 3,641 hold cells and 71.21 mW. The closure run `signoff_16`
(`runs/signoff_16.rst`), a fresh clone of 093795a, wrote `signoff_14`'s databases byte for byte and is
release 1.3. With the SRAM macros' hold times derated to 55 ps and a new netlist, release 1.4
(`runs/signoff_18.rst`) has 3,384 hold cells in 286.9 um2 (2,005 `HB2xp67`, 1,379 `HB4xp67`), hold at
+3.99 ps at FF and setup at SS +25.32 ps.
Left as they are: the input port registers arrive up to 60 ps after the port budget's reference once
the derates are counted, and the blend registers' hold reads up to 20 ps worse at extraction than at
global route.

Alignment selects
~~~~~~~~~~~~~~~~~

Each half of each pixel slice has its own select registers: an offset for pair 0, an offset for pair
1 and a pair select, 126 registers in all. An offset copy drives the multiplexers of eight bits of one
pair, and a pair select the sixteen two-way multiplexers of eight bits. With one copy per pixel
(`signoff_4`), each select drove 25 to 56 loads through placement buffers across the middle band,
and even with short-path trees five of the network's 20 longest nets reached a load at more than 1.5
times its Manhattan distance, worst 3.10 on a net of 56 loads. Minimum Steiner trees had routed some
loads at up to 2.33 times their distance (`signoff_3`), so the global route stage still gives every
net from the select registers through any buffers a Prim-Dijkstra tree (alpha 0.8), which trades a
little total length for short paths to each load.

Guides over the tile macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile macros stand in two full-height pairs, 33.5 um wide, with obstructions on M1 to M4, so M6 is
the only horizontal layer over them (M8 and M9 carry the grid). About 440 to 520 nets cross each pair,
three to six in each 0.57 um row of the global router's grid, where a reserve of 0.25 left it about
five tracks. A net that finds the rows near its pins full takes one further off: in `signoff_5`,
`_27982_` of the alignment network crossed 16 um below its pins, 1.61 times its distance
(`runs/route_5.rst`). M6 has no pins to reach and carries long runs, so the global route stage gives it
a reserve of 0.10 and the other signal layers 0.25. After the repair rounds one full global route of
the repaired netlist gives the guides for detailed routing, since after the rounds' incremental routes
some nets had guides far longer than a full route gave them (`runs/route_5.rst`).

In the global route of `signoff_6` more nets took the wider M6 (498 and 517 crossings over the two
pairs), and the rows near the pins filled again: one network net of seven loads crossed 9 um below its
driver and reached a load at 1.86 times its distance. The other miss of that run is a detailed-routing
tree: on a select net of 50 loads, the router joined three loads 3 to 4 um from the driver through
their neighbours, 8.25 um of path for 3.05 um. The ECO stage routes both kinds again, the crossing
net over guides on its pin box (Margins before routing, `runs/eco_4.rst`, `runs/eco_5.rst`). The
global router's view of the crossing stays as it is: fewer crossing nets would take a floorplan
change, and a second horizontal layer over the macros would take M8, now the grid's.

The detailed-routing tree of a select net whose loads lie on both sides of a tile pair came back in
the closure trial of the new hold repair (`runs/hold_3.rst`): `net3178`, with 12 loads beside its
driver and 38 across tile pair 0, reached a load 3.05 um from the driver over 7.96 um, along the trunk
to the far side, and the ECO stage's reroute along the same guides left it so. That is a tree that the
router builds, not a crossing, so the global route stage now removes its cause before any route: a
select net with loads on both sides of a tile pair puts the loads on the far side from its driver on
a buffer of its own, placed at the driver. The driver's net then stays beside it, and the buffer's net
holds only loads tens of um away, where a detour of a few um is a small part of the path. The repair
rounds size the new buffers. On `signoff_8`'s placement 15 select nets were split so, moving 161
loads.
