# Cumbresa-SRU

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor, built as one flat ASAP7 hard macro for 1.125 GHz. It blends each upscaled current luma
pixel with a motion-compensated history pixel from the previous output frame, weighted by how well
their 3x3 neighbourhoods match, and returns a display pixel and an updated history pixel with its
confidence, four pixels a cycle. History tiles come from the memory fabric into four 256x128 SRAMs,
and two-line windows of current and warped history sit in four regfile macros.

![Routed layout](runs/signoff_18_wires.png)

The picture shows the signal wires of the routed block of release 1.4 (355.32 x 88.83 um, drawn by
`make wires-picture` from the `11_final.odb` of the closure run `signoff_18`, `runs/signoff_18.rst`):
the four tile macros upright in two back-to-back pairs, each macro's pins facing a band of logic, M6
(cyan) carrying their nets over the pairs, and the line macros in the east band.

## Status

**Release 1.4 is the release, and it is not signed off.** Release 1.4 is commit 8f9c485, the build of
the closure run `signoff_18` (`runs/signoff_18.rst`). `signoff run --release` on that build gives
SIGNOFF FAIL on the mutant count alone, since the release bars allow no open item
(`runs/release_7.rst`). Releases 1.3 (093795a), 1.2 (0c25e4b), 1.1 (e665a12) and 1.0 (f31d64d) came
before it.

Against release 1.3, release 1.4 changes two things. A write cut off by a register-clock reset now
takes effect exactly once when the master starts it again, so a restarted `COMMIT` queues one set
(interface, Register handshake, `runs/restart_1.rst`). The SRAM macros' hold times take the 10%
derate of the timing budgets, so hold at every macro pin is judged against 55 ps (`runs/signoff_17.rst`).
The netlist is new, so every stage ran again from synthesis, and the ECO stage now chooses the port
budgets' reference register on extracted wires and repairs setup by sizing alone (`runs/eco_7.rst`).
`signoff_18` ran that ECO stage and everything after it on the databases of the fresh clone
`signoff_17`, whose stage inputs up to the detailed route are the same. The fresh clone `signoff_19`
of 8f9c485 ran every stage and wrote `signoff_18`'s databases and views byte for byte, but for time
stamps (`runs/signoff_19.rst`).

Sign-off gives SIGNOFF OPEN on `signoff_18`: 27 checks pass, among them slack (setup +25.32 ps at SS,
hold +3.99 ps at FF), clocks, electrical, routing, DRC, LVS, IR drop, power, equivalence, gate
simulation and crossings, and every one of the project's own checks passes. One item stays open, in
`signoff/pending` with its figures:

- mutants: 23 of 30 caught against 26 (19 of 20 in control logic, which passes). Six survivors leave
  every port unchanged, proved by k-induction (`make mutant-proofs`), and survivor 27 can move the fill
  handshake and the output streams by a cycle, which the interface leaves free (`runs/mutants_6.rst`).
  Five approaches did not raise the count (`runs/mutants_2.rst` to `runs/mutants_7.rst`). Two review
  draws showed gaps of the bench that the own checks `make long-stripes` and `make register-edges`
  cover, but sign-off's mutant runs use only the twelve bench runs of `design.json`
  (`runs/bench_gaps_1.rst`).

Nothing is signed off, since only SIGNOFF PASS signs the design off. The build meets every target of
the table below except the mutant count.

Weak points that stand:

- The drop on `VSS` rose to 2.71% against the 3% limit. Three register tree buffers and an SRAM clock
  buffer sit together at the west end of the top row beside tile macro 1, on a rail fed from its east
  side only (`runs/signoff_18.rst`).
- The clock report at the tree reads a port register 50.2 ps from the mean on its global route, and
  the routed tree brings it to 34.2 ps.
- The pins lie elsewhere along their edges than in release 1.3, since they follow the new placement
  (`doc/integration.rst`).
- The hand-off SDC's port delays hold for a `BUFx4` clock driver only (`runs/views_4.rst`).
- The flow runs at 8 threads, and the thread count is one of its inputs (`runs/repeat_1.rst`).

The figures in this file are those of `signoff_18`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 pixels per cycle | 4.0 | signoff `bench`, `signoff_18` |
| Latency, input to output beat | 48 cycles | 46 | signoff `bench`, `signoff_18` |
| Core clock, func, extracted | 889 ps, slack >= 0 | +25.32 ps at SS, +149.8 at TT, +216.2 at FF | `signoff_18` |
| Hold, func and shift, extracted, macro hold times derated | >= 0 | +17.3 ps at SS, +10.7 at TT, +4.0 at FF | `signoff_18` |
| Setup, shift (10 ns) | >= 0 | +857.3 ps | `signoff_18` |
| Port register skew, every corner | 5% of the period (44.45 ps) | 34.2 ps at SS, 27.6 at TT, 24.6 at FF | `signoff_18` |
| Clock pin slew at TT | 60 ps | 43.0 ps | `signoff_18` |
| Slew, every pin | 320 ps (SDC) | 302.3 ps at SS, 281.1 at TT, 293.1 at FF | `signoff_18` |
| Static IR drop, tile macros at 4 mW | 3% per rail | 2.71% (19.0 mV) on VSS, 1.82% on VDD | `signoff_18` |
| Power at TT, workload | no limit set | 71.14 mW, 40.40 in macros, 9.52 in the clock | `signoff_18` |
| Power at TT (own target of the hold work) | at most 72.21 mW (`signoff_8`) | 71.14 mW | `signoff_18` |
| Hold cells (own target of the hold work) | at most 4,000 and 320 um2 | 3,384 (2,005 `HB2xp67`, 1,379 `HB4xp67`), 286.9 um2 | `make hold-cells` on `signoff_18` |
| Setup at SS (own target of the hold work) | at least +20 ps | +25.32 ps | `signoff_18` |
| DRC, routing | clean | 0 markers, 0 router markers, no open or short; draws `--seed 2` and `3` pass | `signoff_18`, `runs/signoff_19.rst` |
| LVS | clean | passes (metal traced to cell pins; ASAP7 has no LVS deck) | `signoff_18` |
| Global route overflow | 0 | 0 | `signoff_17` (the global route of `signoff_18`) |
| Die area | at most 31,564 um2 | 31,563 um2 (355.32 x 88.83 um) | `signoff_18` |
| Utilization (cells, taps, macros over core) | 47% at freeze | 46.9% placed, 49.3% final | `signoff_18` |
| SLVT share of cells | at most 32% | 3.6% | own floorplan check, `signoff_18` |
| Scan chains | 16, balanced within 10 flops | 16 of 611 to 612 flops, reg_clk flops ahead of the lockup latch | own checks, `signoff_18` |
| Floorplan, pins, layers, macro tracks | as specified | 42 of 42 floorplan checks pass | `signoff_18` |
| Planned size | about 48,000 cells | 51,908 at synthesis, 48,356 logic cells routed, 56,435 placed cells with 3,384 hold cells | `signoff_18` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 | `signoff_18` |
| Line and branch coverage | 90% | 100% lines, 100% branches | `signoff_18` |
| Equivalence, gate simulation, crossings, structure | pass | pass | `signoff_18` |
| Scan shift through every chain | 16 chains shift | passes, 16 chains, 9,784 scan flops | own check, `signoff_18` |
| Four-state run, control outputs after reset | no unknown | passes | own check, `signoff_18` |
| Long stripes (1,024 and 540 block rows) and the 8K width (column 59), bench in a copy with larger arrays | pass | passes, 7 runs | own check, `signoff_18` |
| `STATUS` while a vector waits for a commit, `FILL_DISCARDS` and `COMMIT_DROPS` past saturation | as specified | passes, 11 reads | own check, `signoff_18` |
| `COMMIT` and reads cut off by a register-clock reset and restarted | one set for each `COMMIT` | passes, 24 `COMMIT` writes and 13 reads | signoff `bench` (`test=commit_restart`), `signoff_18` |
| Alignment network, routed path to each load over its distance from the driver | at most 1.5 | passes: 0 of the 20 longest nets over, worst 1.37 (`select_split_86292`) | own check, `signoff_18` |
| Clock report at the tree and routed | runs at every corner | passes: worst port register 50.2 ps at SS on the report's global route, 34.2 ps routed | own check, `signoff_18` |
| Hand-off views read back | pass | passes | own check, `signoff_18` |

The run history is in `runs/table.rst`, with a record of each run that decided something. SRAM views
are typical only, with a 10% derate, so slack on paths through the macros is an estimate.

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
