Cumbresa-SRU integration notes
==============================

`sru` is handed to chip integration as one flat ASAP7 hard macro of 355.32 x 88.83 um. It sits between
the memory fabric to the north and the display enhancement pipe to the south, with the scaler and the
motion estimator to the west. Signal pins lie on the west edge on M4 and on the north and south edges
on M5. The supplies are M9 straps. The ports, registers and ordering rules are in `interface.rst`, and
the function in `spec.rst`.

Release 1.4 carries the views of the closure run `signoff_18` (runs/signoff_18.rst, commit 8f9c485).
It has the outline, supplies, macro placement and scan ports of release 1.3, with the register
block's rule for an access cut off by a register-clock reset (`interface.rst`, Register handshake)
and the SRAM macros' hold times derated by 10%. Its netlist and placement are new, so its pins,
arrivals, port delays and slack differ from release 1.3's. The figures below were read from
`signoff_18`'s views, its views check and its sign-off run (runs/views_4.rst).

Pins
----

Each signal pin is a 0.084 x 0.024 um shape that touches the block's edge. Positions are pin centres
in um from the block's lower left corner. The global placement stage places the pins within each
interface's stretch of edge, next to the logic that they serve, so the pins follow the placement.
Release 1.4's pins therefore lie elsewhere in their stretches than release 1.3's.

===================================== ====== ===== ===== ================
Interface                             Edge   Layer Pins  Span along edge
===================================== ====== ===== ===== ================
`cur_` upscaled current               west   M4    44    y 49.1 to 76.5
`mv_` vectors                         west   M4    34    y 54.3 to 83.2
`reg_` register port                  west   M4    75    y 71.1 to 86.7
`clk`, `reg_clk`                      west   M4    2     y 76.2, 76.3
`rst_n`, `reg_rst_n`                  west   M4    2     y 59.8, 86.3
`treq_` tile requests                 north  M5    50    x 45.2 to 80.4
`fill_` tile fill                     north  M5    269   x 99.1 to 231.9
`hist_` history write-back            north  M5    68    x 239.1 to 266.0
`disp_` display                       south  M5    44    x 238.3 to 256.8
`scan_en`, `scan_in`, `scan_out`      south  M5    33    x 236.0 to 245.1
===================================== ====== ===== ===== ================

That is 157 pins on the west edge, 387 on the north edge and 77 on the south edge, 621 in all (410
inputs and 211 outputs), and none on the east edge. `cur_tlast` and `fill_tlast` are pins of the
interface that the block does not read.

Supplies and power grid
-----------------------

`VDD` and `VSS` are pins on M9 only, 18 straps each, 1.6 um wide on a 20 um pitch, running north to
south from y 2.151 to y 86.679. `VSS` straps start at x 7.252 and `VDD` straps at x 10.852, so a `VDD`
strap lies 3.6 um east of each `VSS` strap. Below them the block has its own M8 and M9 mesh, M7 straps,
M5 and M6 straps over the logic and the macros, and M1 and M2 followpins.

M9 is the top routing layer, so a parent joins the block on M9 itself. Over the block's span the
parent's M9 straps take the block's pitch and offsets and run onto the pin straps with the same x and
width. The abstract obstructs M1 to M9 over the whole block up to x 353.38, so no other parent wire may
cross it.

The block's own static IR drop is 2.71% (19.0 mV) on `VSS`, the worse rail, and 1.82% (12.7 mV) on
`VDD` (`signoff_18`), with the supplies ideal at the M9 pins. Both worst points lie at register tree
buffers in the top row just east of tile pair 0. Each tile macro is charged its Liberty power at the
workload plus the 4 mW that the requirements assume, about 7.2 mW in all, and each line macro its
Liberty power, about 2.9 mW. The parent's drop up to the M9
pins adds to it, so the parent's share of the 3% per rail is 3% less that figure.

Clocks
------

`clk` (889 ps) and `reg_clk` (5 ns or longer) are asynchronous to each other and enter on the west edge. In
scan shift both run at 10 ns from one tester clock. Each has its own tree inside the block, and the
parent sees only the insertion delay below.

The port budgets of `interface.rst` count from the mean clock arrival at the block's registers (the
SRAM clock pins left out). The parent must therefore clock its own port registers at that mean arrival,
which means its tree carries the block's insertion delay as latency at each corner. The hand-off SDC
turns each budget into a plain number from the register nearest the mean, with that register's early
arrival for hold and its late arrival for setup. The shift SDC takes the same numbers as the func SDC
of its corner, since the tree is the same and every register is clocked in both modes.

=========== ======= ======================== ======================== =========================
Clock       Corner  Mean register arrival    Reference register,      Liberty clock tree path,
                    (ps)                     early and late (ps)      min and max, rise (ps)
=========== ======= ======================== ======================== =========================
`clk`       SS      388.5                    361.0, 415.9             238.1, 443.9
`clk`       TT      295.0                    276.1, 313.9             187.3, 344.9
`clk`       FF      242.3                    226.3, 258.2             157.5, 292.2
`reg_clk`   SS      75.4                     69.2, 81.5               60.7, 69.3
`reg_clk`   TT      56.5                     52.0, 61.0               46.2, 53.3
`reg_clk`   FF      45.7                     42.1, 49.2               37.9, 44.3
=========== ======= ======================== ======================== =========================

The arrivals include a `BUFx4_ASAP7_75t_L` driving the clock pin and the 5% early and late derates of
the sign-off constraints. The Liberty views are written without a driving cell on any input, because
the timing model would otherwise count the driver's delay into every arc, the clock tree path
included. Their clock tree paths are therefore shorter than the arrivals beside them, and the
parent's own clock driver comes on top. Without a driver the `clk` registers' arrivals span 226.2
to 466.1 ps at SS, 178.0 to 362.2 ps at TT and 149.6 to 306.8 ps at FF, early and late derates
included.

The hand-off SDC's port delays hold for a `BUFx4_ASAP7_75t_L` on the clock pins only. Behind a
`BUFx2_ASAP7_75t_L` the registers are clocked later, and the worst hold at SS moves to the input
`cur_tdata[6]` at +12.2 ps. Behind a `BUFx12f_ASAP7_75t_L` they are clocked earlier, and the setup of
the paths from `treq_ready` falls to +11.8 ps at SS (`make driver-study`, runs/views_4.rst). A parent
with another driver must therefore time the ports from the Liberty views with its own driver.

Stripes
-------

A stripe may have up to 1,024 block rows (`STRIPE_ROWS`), and `STRIPE_COLUMN` reaches beyond the
8K frame's last stripe, column 59. `make long-stripes` runs stripes of 1,024 and 540 block rows and
stripes at columns 31, 32 and 59 of a 7,680-pixel frame (runs/bench_gaps_1.rst). A stripe of 3k + 1
or 3k + 2 block rows shares slots with the next stripe's first block rows, which then wait for their
fills (`spec.rst`, Slots and fills). Frames of 4,320, 2,160 and 1,080 lines have 540, 270 and 135
block rows and never wait.

Resets
------

`rst_n` resets the `clk` domain and `reg_rst_n` the register-clock side. Each may be asserted at any
time, is sampled by a two-flop synchronizer of its own clock, and must stay low for at least four
cycles of that clock with the clock running. While the core is in reset no stream port completes a
transfer, and a beat waiting on an output is withdrawn.

After `rst_n` the settings queue, the slots, the counters and every register are cleared. The SoC must
then do the following before the unit is used again:

* reset or drain the fabric's tile channel with `rst_n`, so that no fill owed before the reset arrives
  after it (before a planned reset, software can wait for `FILLS_OWED` to read 0),
* restart the vectors at the first block of a stripe and the current stream at a stripe's first beat,
  the one with `cur_tuser`, since the unit discards current beats until it sees one,
* write the settings and commit them again, since the queue is empty.

After `reg_rst_n` alone the core keeps its state and registers. An access that was in flight is not
answered, and the master drops `reg_req` and starts the same access again before any other. A write
cut off this way then takes effect exactly once, by the rule of the interface's Register handshake
section. The first access after either reset ends is answered normally.

Scan
----

Scan uses muxed-D flops in 16 chains from `scan_in[i]` to `scan_out[i]`, shifted with `scan_en` at 1.
Every flop of the block is on a chain except the four flops of the two reset synchronizers.

=============== =========== ================================================
Chains          Length      Contents
=============== =========== ================================================
0               611         79 `reg_clk` flops, lockup latch, 532 `clk` flops
2 to 14, even   611 each    `clk` flops
1 to 15, odd    612 each    `clk` flops
=============== =========== ================================================

The 9,784 scan flops are SDFH cells, whose only output is QN, so every flop inverts the bit
that it shifts, and a chain of odd length returns its input inverted. The chain file names each flop in
order, its clock, and the buffers that hold repair put on the chain.

Both clocks are shifted at 100 MHz from one tester clock, in phase at the pins. In chain 0 the last
`reg_clk` flop feeds `scan_lockup`, a DLLx1 latch on `reg_clk` that is open while `reg_clk` is low. The
`clk` tree arrives about 313 ps after the `reg_clk` tree (mean arrivals of 388.5 and 75.4 ps at SS), so
the latch holds the bit through the high phase and the first `clk` flop takes it at the next rising
edge, half a period later. The shift SDC gives the scan ports 2.0 ns from the mean arrival of `clk`.

In a capture cycle `clk` and `reg_clk` must never pulse together, since the paths between them are
timed only as asynchronous crossings.

Timing at the ports
-------------------

The hand-off netlist, its SPEF and each corner's SDC were read back in OpenSTA (`make views-check`).
Slack at every port, and the block's worst slack, agree with the flow's timing of the routed database
in OpenROAD to within the check's 1 ps margin, in fact to 0.001 ps. The sign-off column comes from the
closure run's sign-off.

===== ====== ================= ================= ================= ================= =================
Mode  Corner Block setup (ps)  Block hold (ps)   Port setup (ps)   Port hold (ps)    Sign-off setup,
                                                                                     hold (ps)
===== ====== ================= ================= ================= ================= =================
func  SS     25.3              17.3              25.3              30.6              25.3, 17.3
func  TT     149.8             10.7              149.8             22.2              149.8, 10.7
func  FF     216.2             4.0               216.2             13.4              216.2, 4.0
shift SS     857.3             30.6              857.3             30.6              857.3, 17.3
shift TT     866.8             17.6              866.8             22.2              866.8, 10.7
shift FF     873.1             10.0              873.1             13.4              873.1, 4.0
===== ====== ================= ================= ================= ================= =================

In `func` the worst port setup slack lies on the input `treq_ready` at SS and TT and on `hist_tready`
at FF, and the worst port hold slack on `cur_tdata[6]` at SS and on `reg_wdata[12]` at TT and FF
(`scan_en` is held by case analysis and has no path). In `shift` the worst setup at a port is the
889 ps bound on `rst_n` at every corner, and the worst port hold lies on the same inputs as in `func`.
The views check compares the block's worst setup at SS and worst hold with the sign-off run
(25.318 ps in both, and 3.985 ps in both).

Port by port, against the one path for each endpoint that sign-off lists, every output slack agrees to
within 0.002 ps in both modes at every corner (`scripts/port_compare.py`, runs/views_4.rst). That is
198 of the 211 outputs, since `treq_data[6]` to `treq_data[18]` are tied low and have no timed path in
either. Every input setup slack agrees to within 0.007 ps, and every input hold slack that sign-off
lists a path for to within 0.01 ps, save `disp_tready` and `treq_ready`, whose hold slack is up to
9.2 and 36.9 ps lower in the views, because none of the paths that sign-off lists from them is the
input's worst hold path. For 84 to 102 input figures a mode and corner, the hold of inputs such as
`cur_tdata[0]` among them, sign-off lists no path, and they were not compared. In `shift` the views
time no path at `scan_in[7]` to `scan_in[15]` and `scan_out[6]` to `scan_out[15]`, whose flops lie
behind the clock gates (below). Sign-off times them, and among the paths that it lists the worst hold
at a scan port in `shift` is 34.5 ps at FF on `scan_in[8]`.
The block's worst hold in `shift` differs from sign-off's for the same reason.

Paths that start or end at an SRAM macro take a 10% derate, because the macros have typical views
only, so every slack on such a path is an estimate. Their hold times count as 55 ps. The worst `func`
setup lies at SS and TT on the port path from `treq_ready` and at FF on one from `hist_tready`. The
worst `func` hold lies on register-to-register paths into the blend, and the worst hold at an SRAM
pin is +6.35 ps at FF on the write data of tile macro 0, an estimate by the above. The port paths run between a pin and a register. The IR drop above, with its
7.2 mW per tile macro, and the power in the macros rest on the same typical views and are estimates
too.

What the views leave out
------------------------

* The Liberty views model the `func` mode only. `scan_en` is held at 0 there, so it has no arc, and
  there is no model of scan shift or capture. They hold no power or leakage figures, `VDD` and `VSS`
  are supply pins at the corner's voltage, and the derates of the sign-off constraints are already
  inside their arcs.
* One SPEF serves every corner, because one set of extraction rules is all the kit has. It carries
  coupling capacitance, but no noise or crosstalk analysis was run.
* The LEF abstract has no antenna figures. Nets that cross the block's edge must be checked for
  antennas at the parent.
* The SRAM macros have no layout in the kit and stay empty cells in the GDS.
* The netlist has no supply pins.
* OpenSTA leaves the registers behind the clock gates untimed in the `shift` mode, since an ICG with
  its test enable held at 1 passes no rising edge there. The shift figures above exclude them, and
  sign-off times them separately.
* The views carry no sign-off miss: the only open sign-off item of `signoff_18` is the mutant count,
  which is about the bench, not the layout. Port register skew, at most 34.2 ps at SS against
  44.45 ps, and slew, at most 302.3 ps at SS against 320 ps, pass (runs/signoff_18.rst).

Building the hand-off views
---------------------------

`make views` builds the views from the routed, filled database `build/flow/11_final.odb` after `make
gds`, and writes them to `build/flow/views`. Each corner and mode is timed in an OpenROAD session of its
own, since with several corners loaded the fast view takes the slow corner's clock-to-output.

====================================== ============================================================
File                                   Contents
====================================== ============================================================
`sru.gds`                              Routed and filled layout, a copy of `11_final.gds`
`sru.lef`                              Abstract from `write_abstract_lef`, pins and M9 supply pins,
                                       M1 to M9 obstructed
`sru_SS.lib`, `sru_TT.lib`,            Timing models from `write_timing_model` in the `func` mode,
`sru_FF.lib`                           propagated clocks, no input drivers, `VDD` and `VSS` as
                                       supply pins
`sru.v`                                Scan-inserted netlist, a copy of `11_final.v`
`sru_scan_chains.txt`                  Chains traced back from each `scan_out` through the SI pins
                                       (`scripts/scan_chains.tcl`)
`sru.spef`                             Parasitics, extracted once with the kit's rules
`sru_func_SS.sdc` and so on            One SDC for each mode and corner, with the port delays as
                                       numbers; each reads no other file
====================================== ============================================================

`make views-check` reads the views back: the LEF and the three Liberty views in OpenROAD with a
wrapper that links the block, and the netlist with its SPEF and each SDC in OpenSTA. It fails on a
missing view, a pin whose name or direction differs between the LEF, the Liberty views and the
netlist, a supply pin off M9 or missing from the Liberty views, an SDC that reads another file, or a
port slack more than 1 ps from the flow's OpenROAD timing, which uses the project SDC in `func` and the
hand-off SDC in `shift`. It also compares the worst setup slack at SS and the worst hold slack with
the sign-off run's report (`build/signoff-full/report.json`). Its report is `build/checks/views/views_check.txt`, and
`tests/cases/views_missing_pin/sru.lef`, an abstract with one pin removed, makes it fail::

    make views-check VIEWS_CHECK_ARGS="--lef tests/cases/views_missing_pin/sru.lef"
