# Cumbresa-SRU

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor, built as one flat ASAP7 hard macro for 1.125 GHz. It blends each upscaled current luma
pixel with a motion-compensated history pixel from the previous output frame, weighted by how well
their 3x3 neighbourhoods match, and returns a display pixel and an updated history pixel with its
confidence, four pixels a cycle. History tiles come from the memory fabric into four 256x128 SRAMs,
and two-line windows of current and warped history sit in four regfile macros.

![Routed layout](runs/signoff_14_wires.png)

The picture shows the signal wires of the routed block of release 1.3 (355.32 x 88.83 um, drawn by
`make wires-picture` from the `11_final.odb` that the closure runs `signoff_14` and `signoff_16` both
wrote, `runs/signoff_16.rst`): the four tile macros upright in two back-to-back pairs, each macro's
pins facing a band of logic, M6 (cyan) carrying their nets over the pairs, and the line macros in the
east band.

## Status

**Release 1.3 is the release, and it is not signed off.** Release 1.3 is commit 093795a, the build
of the closure run `signoff_16` (`runs/signoff_16.rst`), and `signoff run --release` on that build
gives SIGNOFF FAIL on the mutant count alone, since the release bars allow no open item
(`runs/release_6.rst`). Release 1.2 (commit 0c25e4b, `runs/release_4.rst`), release 1.1 (commit
e665a12, `runs/release_2.rst`) and release 1.0 (commit f31d64d, `runs/release_1.rst`) came before it.

Release 1.3 has the RTL, outline, pins, macro placement and stages of release 1.2 but one change: the
clock tree stage deletes the old scan step buffers in the order of their names, so that the flow writes
the same databases from one run to the next (`runs/repeat_1.rst`, below). Its routes therefore differ
from release 1.2's, from a clock tree database with the same cells, places and nets, and its
figures differ by a few picoseconds. Like
release 1.2 it repairs hold at its causes: hold is repaired once after the clock tree's last edit, the
scan chains are stitched along the tree, hold repair alone takes the kit's hold buffers, late port
register leaves that share a parent move together, select nets with loads on both sides of a tile pair
are split at the driver, and the ECO stage repairs setup to the +20 ps target (`runs/hold_2.rst`,
`runs/hold_4.rst`, `runs/eco_6.rst`, specification, Hold buffers). The RTL asserts four internal rules
of the specification with the synthesized netlist unchanged (`runs/assertions_1.rst`). Against release
1.1 it has 3,641 hold cells in 309.0 um2 instead of 8,796 in 641.2, 56,534 placed cells instead of
61,641, and 71.21 mW at TT on the workload instead of 72.21 (-1.00 mW).

The closure run `signoff_16` is one uninterrupted `make signoff` from a fresh clone of commit 093795a
with an empty `build/`: every stage from synthesis to the hand-off views, the ECO stage included, then
the sign-off run with `--record` (its figures are `runs/signoff.csv`) and the project's own checks, in
1 h 39 min. The make exited 0. Sign-off gives SIGNOFF OPEN: 27 checks pass, among them slack
(setup +27.39 ps, hold +3.74 ps), clocks (port register skew 34.2 ps against 44.45,
clock pin slew 33.7 ps against 60), electrical, routing, DRC, LVS, IR drop, power, equivalence,
gate simulation and crossings. Every one of the project's own checks passes, `long-stripes` and
`register-edges` among them (`runs/bench_gaps_1.rst`). One item stays open, in `signoff/pending` with
its figures:

- mutants: 23 of 30 caught against 26 (18 of 20 in control logic, which passes), the best figure after
  five approaches (`runs/mutants_2.rst`, `runs/mutants_3.rst`, `runs/mutants_4.rst`): every bench test
  type with seeds 1 to 12 on each survivor (768 runs, none caught), a bench check of STATUS.IDLE on
  every read (it caught mutant 20 and an RTL miss), k-induction proofs, assertions of the
  specification's internal rules, and a run with sign-off's `patience` setting, which changed no
  verdict. The assertions now stand in the RTL and fail on five of the survivors written in by hand,
  but sign-off's mutant runs simulate the netlist that Yosys writes without them, so they cannot count.
  What limits the count: six survivors leave every port unchanged, proved by k-induction
  (`make mutant-proofs`, survivor 8 in `runs/mutants_6.rst`), and survivor 27 keeps every value but can
  move the fill handshake and the output streams by a cycle, which the interface leaves free (its read
  margin is proved, `runs/mutants_6.rst`). The bench judges the values at the ports, not their timing. Two further draws for a review (`--seed 2` and `3`) catch 28 and 27 of 30,
  and their survivors showed gaps of the bench: stripes of at most 8 block rows, no release of slot 29
  that waits on a late row 7, and no `STATUS` read while a vector waits for a commit
  (`runs/mutants_5.rst`). Two own checks,
  `make long-stripes` and `make register-edges`, now cover those gaps and fail on the three survivors
  written in by hand, but sign-off's mutant runs use only the locked bench (`runs/bench_gaps_1.rst`).

Nothing is signed off, since sign-off gives SIGNOFF OPEN and only SIGNOFF PASS signs the design off.
The build meets every target of the table below except the mutant count.

A stripe of 3k + 1 or 3k + 2 block rows shares slots with the next stripe's first block rows, which
then wait for their fills with no tiles resident, so the latency target does not apply to them
(specification, Slots and fills). Frames of 4,320, 2,160 and 1,080 lines have multiples of 3 block
rows, and the committed cases never showed the wait (`runs/bench_gaps_1.rst`).

The alignment network's bound took four changes: Prim-Dijkstra trees for the selects (`signoff_4`: 5
of its 20 longest nets over 1.5, worst 3.10), select registers per half pixel and pair (`signoff_5`: 3
of 20, worst 2.03), a wider M6 reserve with guides from one full global route (`signoff_6`: 2 of 20,
worst 2.71), and an ECO stage that routes the nets over the bound again, a net with a connection
across the tile macros over guides on its pin box (`runs/eco_4.rst`, `runs/eco_5.rst`). The reroute
along a net's own guides is not a sure fix (specification, Margins before routing).

The flow is run at 8 threads, and the thread count is one of its inputs: one thread gives other repair
cells at the clock tree (`runs/repeat_1.rst`). Up to commit 6a523fe the flow did not repeat to the byte
from one process to the next. `signoff_10`, `signoff_11` (another machine) and `signoff_13` (a fresh
clone of 2dadfe8, `runs/signoff_13.rst`) wrote the same databases, but `signoff_12`, a fresh clone of
fb1bb6f, parted at the clock tree stage: the same cells, places and nets, with 8 repair cells in other
slots of the database, after which the routes differed. The cause was the clock tree stage's loop that
deletes the old scan step buffers: it sorted the objects' handles as text, which follows the heap's
memory address, and that address changes from process to process. Of eight runs of that stage on one
placement, four wrote `signoff_11`'s database and four others, with or without other jobs beside them
(`runs/repeat_1.rst`). From 6a523fe the loop goes by name. Three runs of the stage with different
environments side by side, and the fresh clones `signoff_14`, `signoff_15` and `signoff_16` at three
more paths, all wrote one clock tree database, and `signoff_14` and `signoff_16` wrote the same
databases from synthesis to the final one and the same hand-off views but for time stamps
(`runs/signoff_14.rst`, `runs/signoff_16.rst`).
Earlier, `signoff_8` had written another global route database than `signoff_7` with the same figures;
that parting was not traced.

`signoff_12`'s ECO stage ended with 25 router markers that no check stopped on. None of them has a
shape of every net that it names in the written database (`scripts/marker_shapes.tcl`,
`runs/signoff_12.rst`), and sign-off's routing and LVS found no short, so the router's last count named
shapes that it did not write. From 25b4869 the routing stages stop on any router marker all the same,
and the stop has passed in the stages of `signoff_13`, `signoff_14` and `signoff_16`.

The figures in this file are those of `signoff_16`, which `signoff_14` repeats.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 pixels per cycle | 4.0 | signoff `bench`, `signoff_16` |
| Latency, input to output beat | 48 cycles | 46 | signoff `bench`, `signoff_16` |
| Core clock, func, extracted | 889 ps, slack >= 0 | +27.39 ps at SS, +168.2 at TT, +236.5 at FF | `signoff_16` |
| Hold, func and shift, extracted | >= 0 | +8.5 ps at SS, +9.4 at TT, +3.7 at FF | `signoff_16` |
| Setup, shift (10 ns) | >= 0 | +851.3 ps | `signoff_16` |
| Port register skew, every corner | 5% of the period (44.45 ps) | 34.2 ps at SS, 32.1 at TT, 31.2 at FF | `signoff_16` |
| Clock pin slew at TT | 60 ps | 33.7 ps | `signoff_16` |
| Slew, every pin | 320 ps (SDC) | 280.5 ps at SS, 272.6 at TT, 286.2 at FF | `signoff_16` |
| Static IR drop, tile macros at 4 mW | 3% per rail | 1.91% (13.4 mV) on VSS, 1.75% on VDD | `signoff_16` |
| Power at TT, workload | no limit set | 71.21 mW, 40.40 in macros, 9.54 in the clock | `signoff_16` |
| Power at TT (own target of the hold work) | at most 72.21 mW (`signoff_8`) | 71.21 mW, -1.00 mW against `signoff_8` | `signoff_16` |
| Hold cells (own target of the hold work) | at most 4,000 and 320 um2 | 3,641 (2,147 `HB2xp67`, 1,494 `HB4xp67`), 309.0 um2; `signoff_8`: 8,796 `BUFx2`, 641.2 um2 | `make hold-cells` on `signoff_16` |
| Setup at SS (own target of the hold work) | at least +20 ps | +27.39 ps | `signoff_16` |
| DRC, routing | clean | 0 markers, 0 router markers, no open or short; 20 draws of further windows on release 1.3's layout pass, 234 of 324 windows by the project's reading | `signoff_16`, `runs/drc_windows_2.rst` |
| LVS | clean | passes (metal traced to cell pins; ASAP7 has no LVS deck) | `signoff_16` |
| Global route overflow | 0 | 0 | `signoff_16` |
| Die area | at most 31,564 um2 | 31,563 um2 (355.32 x 88.83 um) | `signoff_16` |
| Utilization (cells, taps, macros over core) | 47% at freeze | 46.8% placed, 49.4% final | `signoff_16` |
| SLVT share of cells | at most 32% | 3.9% | own floorplan check, `signoff_16` |
| Scan chains | 16, balanced within 10 flops | 16 of 610 to 611 flops, reg_clk flops ahead of the lockup latch | own checks, `signoff_16` |
| Floorplan, pins, layers, macro tracks | as specified | 42 of 42 floorplan checks pass | `signoff_16` |
| Planned size | about 48,000 cells | 51,729 at synthesis, 48,218 logic cells routed, 56,534 placed cells with 3,641 hold cells | `signoff_16` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 18 of 20 | `signoff_16` |
| Line and branch coverage | 90% | 100% lines, 100% branches | `signoff_16` |
| Equivalence, gate simulation, crossings, structure | pass | pass | `signoff_16` |
| Scan shift through every chain | 16 chains shift | passes, 16 chains, 9,772 scan flops | own check, `signoff_16` |
| Four-state run, control outputs after reset | no unknown | passes | own check, `signoff_16` |
| Long stripes (1,024 and 540 block rows) and the 8K width (column 59), bench in a copy with larger arrays | pass | passes, 7 runs | own check, `signoff_16`; first run in `runs/bench_gaps_1.rst` |
| `STATUS` while a vector waits for a commit, `FILL_DISCARDS` and `COMMIT_DROPS` past saturation | as specified | passes, 11 reads | own check, `signoff_16`; first run in `runs/bench_gaps_1.rst` |
| Alignment network, routed path to each load over its distance from the driver | at most 1.5 | passes: 0 of the 20 longest nets over, worst 1.44 (`net2987`) | own check, `signoff_16` |
| Clock report at the tree and routed | runs at every corner | passes: worst port register 30.7 ps at SS on the report's global route, 34.2 ps routed | own check, `signoff_16` |
| Hand-off views read back | pass | passes | own check, `signoff_16` |

The first routed run (`runs/signoff_2.rst`) missed setup by 44.3 ps, shift hold on 707 endpoints and
the drop at 3.12%; the second (`runs/signoff_3.rst`) closed those; `signoff_4` closed port skew, slew
and setup margin and left one hold miss, which the ECO stage of `signoff_5` closed; `signoff_6` is the
first fresh-clone make whose sign-off has only the mutants open, `signoff_7` the first whose own
checks all pass, and `signoff_8` repeats it from the same stage inputs on another machine;
`signoff_9` brought the hold repair at its causes and missed setup at SS by 0.03 ps and its clock report
at the tree, which `signoff_10` closed, and was release 1.2; `signoff_14` brought the clock tree
stage that repeats, and `signoff_16` repeats it from a fresh clone as release 1.3. Figures name the run that made them. SRAM views are typical only, with a 10% derate, so slack on paths through the macros is an
estimate.

## Hand-off views

`make views` builds them from the final database, and `make signoff` builds them too: the routed and
filled GDS (SRAM macros as empty cells), a LEF abstract with the supply pins on M9, Liberty at SS, TT
and FF written one corner a session without a driving cell on the clock, the scan-inserted netlist
with its chain description, the SPEF (one set of extraction rules serves every corner), and a
stand-alone SDC for each mode. `make views-check` reads them back in OpenROAD and OpenSTA.
`doc/integration.rst` is the integration note.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | Specification, interface and register map, design review findings |
| `rtl/` | SystemVerilog, one module per file, top `sru` |
| `models/` | Simulation models of the two regfile macros |
| `model/` | Bit-exact reference model in Python, the case generator and its tests |
| `tests/cases/` | Generated stimulus and expected output for the testbench, bad inputs for the own checks |
| `tests/formal/` | k-induction proofs that six surviving mutants leave every port unchanged, and of a seventh's read margin |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration for synthesis and the project's own OpenROAD stages |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, four-state run, long stripes, register edge cases, alignment nets, hold cells traced to their paths, clock report, scan chain description, views read-back, route probe, router markers against the written metal, picture of the routed wires; two studies of the views (clock pin driver, port slack against sign-off) |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (sign-off checks, version 1.6 or later), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, OpenSTA (`sta`), Yosys with the slang front end,
Verilator 5, Icarus Verilog 13, SymbiYosys, KLayout and Python 3 with pytest. Only `signoff run`
signs the design off. There is one level, so the level's own timing is the flat timing, and no separate flat-timing
script is needed. `.ci/run` checks that the tools are present and installs pytest.

## Use

    make test        # the CI test: signoff lock, design, bench, coverage and mutants,
                     # model tests, alignment and hold cell check cases, mutant proofs, long stripes
                     # and register edge runs with their test targets, the flow through placement,
                     # signoff --early, floorplan check
    make place       # synthesis and the own stages through detailed placement
    make signoff     # every stage to GDS with the ECO stage, the hand-off views, the full
                     # signoff run and the own checks
    make views views-check                   # the hand-off views and their read-back
    make scan-shift four-state long-stripes register-edges align-nets hold-cells clock-report clock-report-routed
                     # own checks alone
    make wires-picture WIRES_PICTURE=runs/NAME_wires.png    # the routed signal wires of 11_final.odb
    make driver-study                        # views' slack with three clock pin drivers (a study)
    python3 scripts/port_compare.py          # views' port slack against sign-off's listed paths (a study)

`build/` holds all output. Stages rerun when the content of their inputs changes.
