# Cumbresa-SRU

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor, built as one flat ASAP7 hard macro for 1.125 GHz. It blends each upscaled current luma
pixel with a motion-compensated history pixel from the previous output frame, weighted by how well
their 3x3 neighbourhoods match, and returns a display pixel and an updated history pixel with its
confidence, four pixels a cycle. History tiles come from the memory fabric into four 256x128 SRAMs,
and two-line windows of current and warped history sit in four regfile macros.

![Routed layout](runs/signoff_6_wires.png)

The picture shows the signal wires of the routed block of the latest closure run
(`runs/signoff_6.rst`, 355.32 x 88.83 um): the four tile macros upright in two back-to-back pairs,
each macro's pins facing a band of logic, M6 (cyan) carrying their nets over the pairs, and the line
macros in the east band.

## Status

**Release 1.0 is not signed off.** Release 1.0 is tag `v1.0` (`runs/release_1.rst`, built by
`runs/signoff_4.rst`); `signoff run --release` on that build failed on a hold miss and on mutants.

The latest closure run, `signoff_6` (`runs/signoff_6.rst`), is one uninterrupted `make signoff` from a
fresh clone of commit c8c1ce5 with an empty `build/`: every stage from synthesis to the hand-off views,
the ECO stage included, then the sign-off run with `--record` (its figures are `runs/signoff.csv`) and
the project's own checks, in 2 h 36 min. Sign-off gives SIGNOFF OPEN: 27 checks pass, among them slack
(setup +36.2 ps, hold +4.1 ps), clocks (port register skew 32.1 ps against 44.45, clock pin slew 33.7
ps against 60), electrical, routing, DRC, LVS, IR drop, power, equivalence, gate simulation and
crossings. One item stays open, in `signoff/pending` with its figures:

- mutants: 23 of 30 caught against 26 (19 of 20 in control logic). The seven survivors leave every
  port unchanged, two of them proved by k-induction (`runs/mutants_2.rst`).

Of the project's own checks, all pass but one:

- alignment network: 2 of the 20 longest network nets have a load over 1.5 times its distance from
  the driver, worst 2.71 (8.25 um of path for 3.05 um, where the detailed router joined a select
  net's near loads through their neighbours) and 1.86 (a net that crosses the tile macros on an M6 row
  9 um from its pins). Three attempts have been made: Prim-Dijkstra trees for the selects
  (`signoff_4`: 5 of 20 over, worst 3.10), select registers per half pixel and pair (`signoff_5`: 3
  of 20, worst 2.03), and a wider M6 reserve with guides from one full global route (`signoff_6`).
  M6 is the only horizontal layer over the tile macros (`runs/route_5.rst`). Since that run, the ECO
  stage routes the nets over the bound again (fc3ffd5, `runs/eco_4.rst`): rerun from the ECO stage on
  `signoff_6`'s build, it took the select net from 2.71 to 1.31 and left 1 of 20 over (1.87, a net
  whose global-route guides cross the tile macros on a far M6 row), with sign-off again OPEN on
  mutants alone (setup +34.7 ps). That is a restart on the same build, not a fresh-clone run.

The make of `signoff_6` therefore exited 2, and closure (SIGNOFF PASS with every own check passing)
is not reached.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 pixels per cycle | 4.0 | signoff `bench`, `signoff_6` |
| Latency, input to output beat | 48 cycles | 46 | signoff `bench`, `signoff_6` |
| Core clock, func, extracted | 889 ps, slack >= 0 | +36.2 ps at SS, +161.2 at TT, +227.6 at FF | `signoff_6` |
| Hold, func and shift, extracted | >= 0 | +7.3 ps at SS, +5.2 at TT, +4.1 at FF | `signoff_6` |
| Setup, shift (10 ns) | >= 0 | +850.6 ps | `signoff_6` |
| Port register skew, every corner | 5% of the period (44.45 ps) | 32.1 ps at SS, 24.8 at TT, 21.6 at FF | `signoff_6` |
| Clock pin slew at TT | 60 ps | 33.7 ps | `signoff_6` |
| Slew, every pin | 320 ps (SDC) | 278.6 ps at SS, 253.0 at TT, 264.5 at FF | `signoff_6` |
| Static IR drop, tile macros at 4 mW | 3% per rail | 2.40% (16.8 mV) on VSS, 1.76% on VDD | `signoff_6` |
| Power at TT, workload | no limit set | 72.21 mW, 40.40 in macros, 9.57 in the clock | `signoff_6` |
| DRC, routing | clean | 0 markers, 0 router markers, no open or short | `signoff_6` |
| LVS | clean | passes (metal traced to cell pins; ASAP7 has no LVS deck) | `signoff_6` |
| Global route overflow | 0 | 0 | `signoff_6` |
| Die area | at most 31,564 um2 | 31,563 um2 (355.32 x 88.83 um) | `signoff_6` |
| Utilization (cells, taps, macros over core) | 47% at freeze | 46.8% placed, 50.4% final | `signoff_6` |
| SLVT share of cells | at most 32% | 3.9% | own floorplan check, `signoff_6` |
| Scan chains | 16, balanced within 10 flops | 16 of 610 to 611 flops, reg_clk flops ahead of the lockup latch | own checks, `signoff_6` |
| Floorplan, pins, layers, macro tracks | as specified | 42 of 42 floorplan checks pass | `signoff_6` |
| Planned size | about 48,000 cells | 51,729 at synthesis, 48,218 logic cells routed, 61,641 placed cells with 8,796 hold buffers | `signoff_6` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 | `signoff_6` |
| Line and branch coverage | 90% | 100% lines, 100% branches | `signoff_6` |
| Equivalence, gate simulation, crossings, structure | pass | pass | `signoff_6` |
| Scan shift through every chain | 16 chains shift | passes, 16 chains, 9,772 scan flops | own check, `signoff_6` |
| Four-state run, control outputs after reset | no unknown | passes | own check, `signoff_6` |
| Alignment network, routed path to each load over its distance from the driver | at most 1.5 | fails: 2 of the 20 longest nets over, worst 2.71 | own check, `signoff_6` |
| Alignment network, routed length over the pins' half perimeter (fan-out, for information) | not bounded | up to 1.52 | own check, `signoff_6` |
| Hand-off views read back | pass | passes | own check, `signoff_6` |

The first routed run (`runs/signoff_2.rst`) missed setup by 44.3 ps, shift hold on 707 endpoints and
the drop at 3.12%; the second (`runs/signoff_3.rst`) closed those; `signoff_4` closed port skew, slew
and setup margin and left one hold miss, which the ECO stage of `signoff_5` closed; `signoff_6` is the
first fresh-clone make whose sign-off has only the mutants open. Figures name the run that made
them. SRAM views are typical only, with a 10% derate, so slack on paths through the macros is an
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
| `tests/formal/` | k-induction proofs that two surviving mutants leave every port unchanged |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration for synthesis and the project's own OpenROAD stages |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, four-state run, alignment nets, clock report, scan chain description, views read-back, route probe |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (sign-off checks, version 1.6 or later), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, Yosys with the slang front end,
Verilator 5, Icarus Verilog 13, SymbiYosys, KLayout and Python 3 with pytest. Only `signoff run`
signs the design off. There is one level, so the level's own timing is the flat timing, and no separate flat-timing
script is needed. `.ci/run` checks that the tools are present and installs pytest.

## Use

    make test        # the CI test: signoff lock, design, bench, coverage and mutants,
                     # model tests, alignment check cases, mutant proofs, the flow through
                     # placement, signoff --early, floorplan check
    make place       # synthesis and the own stages through detailed placement
    make signoff     # every stage to GDS with the ECO stage, the hand-off views, the full
                     # signoff run and the own checks
    make views views-check                   # the hand-off views and their read-back
    make scan-shift four-state align-nets clock-report clock-report-routed    # own checks alone

`build/` holds all output. Stages rerun when the content of their inputs changes.
