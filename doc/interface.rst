Cumbresa-SRU interface
======================

This note gives what is seen at the ports and registers of `sru`, fully enough to verify the unit
from. The function behind it is in `spec.rst`.

Ports
-----

Every port has a register inside the block. Between a pin and its register there is at most one
gate. The ready input of each output stream drives the load enable of that port's own output
register, and every ready and valid output and `reg_ack` is ANDed with its domain's synchronized
reset.

========================= ===== ======= ========= ======= =============================================
Port                      Dir   Width   Clock     Edge    Meaning
========================= ===== ======= ========= ======= =============================================
`clk`                     in    1                 west    Core clock, 889 ps
`rst_n`                   in    1       (async)   west    Core reset, active low
`reg_clk`                 in    1                 west    Register clock, 5 ns or longer
`reg_rst_n`               in    1       (async)   west    Register-clock reset, active low
`cur_tvalid`              in    1       `clk`     west    Upscaled current, AXI4-Stream
`cur_tready`              out   1       `clk`     west
`cur_tdata`               in    40      `clk`     west    Four 10-bit luma, lane `i` in [10i+9:10i]
`cur_tuser`               in    1       `clk`     west    First beat of a stripe
`cur_tlast`               in    1       `clk`     west    Last beat of a line
`mv_valid`                in    1       `clk`     west    Motion vectors
`mv_ready`                out   1       `clk`     west
`mv_data`                 in    32      `clk`     west    `vx` in [15:0], `vy` in [31:16], signed, 1/8 pixel
`treq_valid`              out   1       `clk`     north   Tile requests
`treq_ready`              in    1       `clk`     north
`treq_data`               out   48      `clk`     north   Slot in [5:0], 0 in [15:6], origin x in [31:16],
                                                          origin y in [47:32], signed
`fill_tvalid`             in    1       `clk`     north   Tile fill, AXI4-Stream, one tile row a beat
`fill_tready`             out   1       `clk`     north
`fill_tdata`              in    256     `clk`     north   16 history pixels, pixel `j` in [16j+15:16j]
`fill_tid`                in    6       `clk`     north   Slot
`fill_tuser`              in    4       `clk`     north   Tile row
`fill_tlast`              in    1       `clk`     north   Last beat of a tile (not used by the unit)
`hist_tvalid`             out   1       `clk`     north   History write-back, AXI4-Stream
`hist_tready`             in    1       `clk`     north
`hist_tdata`              out   64      `clk`     north   Four history pixels, lane `i` in [16i+15:16i]
`hist_tuser`              out   1       `clk`     north   First beat of a stripe
`hist_tlast`              out   1       `clk`     north   Last beat of a line
`disp_tvalid`             out   1       `clk`     south   Display, AXI4-Stream
`disp_tready`             in    1       `clk`     south
`disp_tdata`              out   40      `clk`     south   Four 10-bit luma, lane `i` in [10i+9:10i]
`disp_tuser`              out   1       `clk`     south   First beat of a stripe
`disp_tlast`              out   1       `clk`     south   Last beat of a line
`reg_req`                 in    1       `reg_clk` west    Register request
`reg_we`                  in    1       `reg_clk` west    Write
`reg_addr`                in    8       `reg_clk` west    Register address
`reg_wdata`               in    32      `reg_clk` west    Write data
`reg_ack`                 out   1       `reg_clk` west    Acknowledge
`reg_rdata`               out   32      `reg_clk` west    Read data, valid while `reg_ack` is high
`scan_en`                 in    1                 south   Scan shift enable, 0 in functional mode
`scan_in`                 in    16                south   Scan chain inputs
`scan_out`                out   16                south   Scan chain outputs
========================= ===== ======= ========= ======= =============================================

A valid/ready transfer completes on a rising `clk` edge where both are high. A sender holds its data
and valid until the transfer completes.

Port timing
~~~~~~~~~~~

Input and output delays count from the mean clock arrival at the block's registers.

========================= ===== =================== ===========
Ports                     Edge  Delay (max)         Delay (min)
========================= ===== =================== ===========
`fill_`, `treq_`, `hist_` north 400 ps              0
`cur_`, `mv_`             west  355 ps              0
`disp_`                   south 315 ps              0
`reg_`                    west  2.5 ns on `reg_clk` 0
`scan_in`, `scan_out`     south 315 ps in `func`    0
`scan_in`, `scan_out`     south 2.0 ns in `shift`   0
========================= ===== =================== ===========

Every input is driven by a `BUFx4_ASAP7_75t_L`, clocks too, and every output drives 4 fF.

Streams
-------

Current in
~~~~~~~~~~

A stripe is `8 * (STRIPE_ROWS + 1)` lines of 32 beats in raster order. `cur_tuser` marks the stripe's
first beat and `cur_tlast` each line's last beat. Between stripes, that is after a core reset and
after a stripe's last beat, a beat without `cur_tuser` is accepted and discarded. Inside a stripe the
unit counts beats and ignores `cur_tuser` and `cur_tlast`. After a stripe's last beat `cur_tready`
stays low for up to 40 cycles while the last line is flushed, and the next stripe's first beat is taken
only after that, so that the 48-cycle latency holds for it too. The port holds up to two beats ahead
of their history beats, and `cur_tready` is low while two wait. A stripe's first beats therefore wait
until a set of settings is committed and the stripe's first vectors and their fills are in. The stripe's
length comes from the set that the vector unit took for it.

Vectors in
~~~~~~~~~~

One vector per block, 16 per block row, in block raster order, `16 * (STRIPE_ROWS + 1)` per stripe.
The stream has no marker, so the unit counts vectors against the stripe's block rows. The unit takes
vectors up to three block rows ahead of the current stream. A vector that arrives while no committed
set is waiting is held in the port register, and `mv_ready` stays low until `COMMIT` is written.

The current stream waits for the vectors, never the other way round. The motion estimator must send a
block row's vectors without waiting for `cur_tready`, or both streams stop.

Tile requests out
~~~~~~~~~~~~~~~~~

One request per block, in block order, carrying the slot and the tile origin (`spec.rst`). Origins are
signed and may lie outside the frame. While `treq_ready` is low, the unit forms at most one more
request and takes at most one vector beyond that request's own, and then holds `mv_ready` low. The
fabric must answer each request with nine fill beats, one per tile row, in any order and interleaved
with other tiles' beats in any way. Each pixel outside the frame must repeat the nearest frame pixel,
luma and confidence: the pixel at x and y each clamped to the frame.

Tile fill in
~~~~~~~~~~~~

The fill buffer holds one beat for each bank pair, the pair `(fill_tid + fill_tuser) mod 2`, and one
more in a skid register. `fill_tready` is low while the skid register is full. Every beat holds its
pair's entry through the cycle of its verdict, and a beat that is kept holds it until its write,
which waits for a cycle in which the reads leave that pair free. Beats of one pair in a row are
therefore taken at one every two cycles. The rate of one current beat per cycle assumes fills whose
tile rows come in order, tile after tile or interleaved row by row with other tiles. Beats in any
other order are still written correctly.

`fill_tready` does not depend on `hist_tready` or `disp_tready`, because a history path stalled by
the outputs stops reading and leaves both bank pairs to the fill writes. A beat is written into the
tile buffer only if `fill_tid` is below 48, that slot is waiting for fills, `fill_tuser` is below 9
and that row has not yet been accepted. Any other beat (a bad slot or row, a duplicate, or a beat for
a slot that is not waiting) is accepted and discarded, and `FILL_DISCARDS` counts it. A beat for a
slot that was freed and requested again is taken as a fill of the new request, which is why the
fabric must reset or drain its tile channel with `rst_n` (see Resets).

History and display out
~~~~~~~~~~~~~~~~~~~~~~~

Both carry the same beats, in the order of the current stream, with `tuser` on the stripe's first beat
and `tlast` on each line's last beat. Each port has its own output register and may complete its
transfer before or after the other. A beat leaves the shared skid FIFO once both ports have taken it.
One port can run at most two transfers ahead of the other, and holds its valid low once it is two
ahead.
With no back-pressure and tiles resident, the unit sends one beat per cycle, and a pixel's output beat
follows its input beat by at most 48 cycles. When the history path had to wait for one of a stripe's
first tiles, the current stream may pause for up to two cycles in that stripe's first line.

Registers
---------

`reg_addr` selects a 32-bit register. Reads of an unused address return 0, writes to it are ignored.
Bits not listed are not stored and read 0. Staged settings take effect only through `COMMIT`.

======= ================ ===== ===========================================================================
Address Name             Type  Fields
======= ================ ===== ===========================================================================
0x00    `ID`             RO    [31:0] 0x5352_5501
0x01    `STATUS`         RO    [0] `ROOM` (queue has a free entry), [2:1] `ENTRIES` (0 to 3 sets in use),
                               [3] `IDLE` (no set in use, and no vector, fill beat or pixel beat held
                               anywhere in the unit)
0x02    `FILL_DISCARDS`  WC    [15:0] fill beats discarded, saturating
0x03    `FILLS_OWED`     RO    [8:0] fill beats owed: 9 for each request from the cycle the unit
                               forms it (it may still wait for `treq_ready`), less each fill
                               beat accepted for writing
0x04    `STRIPE_COLUMN`  RW    [5:0] stripe column, left edge at 128 times this value
0x05    `STRIPE_ROWS`    RW    [9:0] block rows in the stripe, minus one
0x06    `OCC_THRESHOLD`  RW    [15:0] occlusion threshold, 1/8 pixel
0x07    `BLEND_CONTROL`  RW    [3:0] `SAD_SHIFT`, [11:8] `CURRENT_WEIGHT`
0x08    `WEIGHT_CURVE0`  RW    [4i+3:4i] curve entry `i`, for `i` 0 to 7
0x09    `WEIGHT_CURVE1`  RW    [4i+3:4i] curve entry `8 + i`
0x0A    `WEIGHT_CURVE2`  RW    [4i+3:4i] curve entry `16 + i`
0x0B    `WEIGHT_CURVE3`  RW    [4i+3:4i] curve entry `24 + i`
0x0C    `COMMIT`         WO    any write commits the staged set; reads 0
0x0D    `COMMIT_DROPS`   WC    [7:0] commits ignored for lack of room, saturating
======= ================ ===== ===========================================================================

A WC register is a count that a read leaves unchanged and any write clears.

All registers reset to 0 on a core reset. The staged settings keep their values after `COMMIT`, so
software can change one field and commit again. Writes to read-only registers are ignored.

A pixel beat counts as held for `IDLE` from the cycle the input port takes it. That includes the first
beat of a stripe waiting for its set, and a beat without `cur_tuser` outside a stripe, which is held
one cycle before it is discarded. A fill beat counts as held from the cycle the port takes it until
it is written or discarded.

Register handshake
~~~~~~~~~~~~~~~~~~

`reg_clk` may run at 5 ns or longer, at any phase and ratio to `clk`, and may stop between accesses
once `reg_ack` has fallen. The resets need it running.

The port uses a four-phase handshake on `reg_clk`. The master raises `reg_req` with `reg_we`,
`reg_addr` and `reg_wdata`, and holds them until `reg_ack` rises. `reg_ack` stays high until
`reg_req` falls, and `reg_rdata` is valid while `reg_ack` is high. The master may raise `reg_req`
again in the cycle after it sees `reg_ack` low. A write has taken effect in the `clk` domain by the
time `reg_ack` rises, and a read returns the value at some cycle between the request and the
acknowledge.

An access is answered once `reg_ack` has been high at a rising `reg_clk` edge. The master judges
this from `reg_ack` alone, also while `reg_rst_n` is low. A register-clock reset takes effect at the
second `reg_clk` edge that samples `reg_rst_n` low, and from that edge `reg_ack` is low. An access that
is not answered by then is cut off. The master must drop `reg_req`, and after `reg_rst_n` is released
it must start the same access again before any other. A cut-off write takes effect exactly once:

* If its request reached the `clk` side, the write took effect there before `reg_rst_n` was
  released, and its restart is answered without writing again.
* Otherwise, for example while the core was in reset, its restart performs it.
* A core reset between the cut-off write and its restart clears that record, so the restart writes
  into the registers as the core reset left them.

A cut-off read is performed again by its restart.

Where requests meet
-------------------

========================================================= =================================================
Case                                                      Outcome
========================================================= =================================================
A fill beat and a history read want the same bank pair    The read has the pair. The fill beat waits in the
                                                          fill buffer and is written in a later cycle when
                                                          the pair is free. `fill_tready` falls while the
                                                          buffer is full.
A fill for a slot that is not waiting                     Accepted, discarded, counted in `FILL_DISCARDS`
A fill with `fill_tid` above 47 or `fill_tuser` above 8   Accepted, discarded, counted
A duplicate row for a waiting slot                        Accepted, discarded, counted. The first beat of
                                                          that row stands.
A fill beat judged in the cycle its slot is allocated     Discarded and counted. The allocation clears the
                                                          slot's row mask, and the slot waits from the next
                                                          cycle.
A fill for a slot whose request waits for `treq_ready`    Written as a fill of that request, since the slot
                                                          already waits
A row written while a read wants the same slot            Never occurs: a slot is released to reads only
                                                          once all nine rows are in the SRAM
Line-buffer word read and written near the same cycle     Never on one address: each word is written one
                                                          or more cycles after the same address was read
Settings committed while a stripe runs                    The set joins the queue. The running stripe keeps
                                                          its own entry until its last beat has left the
                                                          blend.
`COMMIT` with no room                                     Ignored and counted in `COMMIT_DROPS`
`COMMIT` with no room in the cycle a set is freed         Ignored and counted. Room is judged before the
                                                          free.
`COMMIT` in the cycle the vector unit takes a set         Both happen. The oldest set is taken, and a set
                                                          committed to a queue with none waiting can be
                                                          taken from the next cycle.
Counter increment and software clear in one cycle         The clear wins, the increment is lost
A read of a status or counter register as it changes      The value from before that cycle's change
Vectors and current beats                                 Order free between the two streams. A current
                                                          beat waits for its history beat, never the
                                                          reverse.
`hist_tready` and `disp_tready` low at different times    Each port transfers on its own ready, at most two
                                                          transfers ahead of the other
A core reset while an output beat waits for its ready     The beat is withdrawn without a transfer. Valid
                                                          falls at the edge where the reset takes effect.
A core reset while an input beat waits for its ready      The beat is not taken. The sender drops it and
                                                          restarts as listed under the SoC's duties below.
Register access during a core reset                       Not answered until the core leaves reset, then
                                                          completed once. An access answered before the
                                                          reset completes with its data.
Register access during a register-clock reset             Cut off, not answered, and started again by the
                                                          master. A write takes effect exactly once (see
                                                          Register handshake).
Both resets at once                                       Each clears its own side. An access in flight is
                                                          not answered and is started again, as for a
                                                          register-clock reset.
========================================================= =================================================

Resets
------

Each reset may be asserted at any time, asynchronously to the clocks. It is sampled by a two-flop
synchronizer of its own clock and takes effect inside the block two edges later. It must stay low for
at least four cycles of its clock, with the clock running, and is released the same way.

* While the core is in reset, `cur_tready`, `mv_ready`, `fill_tready`, `treq_valid`, `hist_tvalid`
  and `disp_tvalid` are low, so no transfer completes on these ports.
* A core reset alone clears the pipeline, the slots, the settings queue, the counters and every
  register. Outputs in flight are lost. The register port's `reg_clk` side keeps its state, and an
  access waits as in the table above.
* A register-clock reset alone clears only the handshake flops on the `reg_clk` side. `reg_ack` is
  low during it, and core state and registers keep their values.
* A core reset ends at the second `clk` edge that samples `rst_n` high. From that edge `mv_ready` and
  `fill_tready` are high, and `cur_tready` rises one edge later, so a beat offered from the first cycle
  after the reset is taken once. Likewise a register access whose `reg_req` rises in the first `reg_clk`
  cycle after the register-clock reset ends is answered.

Duties of the SoC around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The fabric's tile channel must be reset or drained with `rst_n`, so that no fill owed before the
  reset is delivered after it. `FILLS_OWED` lets software quiesce the unit before a planned reset.
* The motion estimator must restart its vectors at the first block of a stripe. The unit can't find
  the start of a stripe in the vector stream.
* The scaler restarts the current stream at a stripe's first beat. The unit discards current beats
  until one with `cur_tuser`.
* Software commits the settings again, since the queue is empty after a reset.

Drivers and loads
-----------------

Inputs are taken as driven by `BUFx4_ASAP7_75t_L`, clocks included, and every output as loaded by 4
fF, which stand for a port register of the neighbour and a short wire.
