# Cumbresa-SRU

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor, built as one flat ASAP7 hard macro for 1.125 GHz. It blends each upscaled current luma
pixel with a motion-compensated history pixel from the previous output frame, weighted by how well
their 3x3 neighbourhoods match, and returns a display pixel and an updated history pixel with its
confidence, four pixels a cycle. History tiles come from the memory fabric into four 256x128 SRAMs,
and two-line windows of current and warped history sit in four regfile macros.

![Routed layout](runs/signoff_5_wires.png)

The picture shows the signal wires of the routed block of the latest closure build
(`runs/signoff_5.rst`, 355.32 x 88.83 um): the four tile macros upright in two back-to-back pairs,
each macro's pins facing a band of logic, M6 (cyan) carrying their nets over the pairs, and the line
macros in the east band.

## Status

**Release 1.0 is not signed off.** Release 1.0 is tag `v1.0` (`runs/release_1.rst`, built by
`runs/signoff_4.rst`); `signoff run --release` on that build failed on a hold miss and on mutants.

The latest closure build (`runs/signoff_5.rst`) has the replicated alignment selects, a second
port-register pass in the clock tree stage and an ECO stage that now routes its repairs. Sign-off of
that build, recorded in `runs/signoff.csv`, gives SIGNOFF OPEN: 27 checks pass, among them slack
(setup +34.5 ps and hold +3.4 ps), clocks (port register skew 42.7 ps against 44.45), electrical,
routing, DRC, LVS, IR drop, power, equivalence, gate simulation and crossings. One item stays open,
in `signoff/pending` with its figures:

- mutants: 23 of 30 caught against 26 (19 of 20 in control logic). The seven survivors leave every
  port unchanged, two of them proved by k-induction (`runs/mutants_2.rst`).

That build came from two makes, not one. `make signoff` from a fresh clone of ea9b031 ran every stage
and gave SIGNOFF FAIL on one register clock pin at 63.2 ps of slew at TT against 60; the ECO stage then
gained the fix (a buffer for each register clock pin over 70 ps at SS), and `make signoff` on the same
build at 81d5d1b reran only the ECO stage and what follows it. One uninterrupted `make signoff` from a
fresh clone of the current commit has not yet been run. The RTL text of `rtl/sru_align.sv` changed
after that build (2274b5e, same function, proved by Yosys equivalence), so the next closure run
synthesizes anew.

Two of the project's own checks failed on that build:

- four-state run: Icarus Verilog could not elaborate a part select after a variable index in
  `rtl/sru_align.sv`. The current RTL takes the pixel first, and the run passes on it.
- alignment network: 3 of the 20 longest network nets have a load over 1.5 times its distance from
  the driver, worst 2.03 (8.72 um of path for 4.30 um); 17 pass, against 15 with one select copy per
  pixel in `signoff_4` (worst 3.10).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 pixels per cycle | 4.0 | signoff `bench`, `signoff_5` |
| Latency, input to output beat | 48 cycles | 46 | signoff `bench`, `signoff_5` |
| Core clock, func, extracted | 889 ps, slack >= 0 | +34.5 ps at SS, +157.5 at TT, +214.6 at FF | `signoff_5` |
| Hold, func and shift, extracted | >= 0 | +11.8 ps at SS, +7.6 at TT, +3.4 at FF | `signoff_5` |
| Setup, shift (10 ns) | >= 0 | +857.7 ps | `signoff_5` |
| Port register skew, every corner | 5% of the period (44.45 ps) | 42.7 ps at SS, 31.3 at TT, 24.9 at FF | `signoff_5` |
| Clock pin slew at TT | 60 ps | 41.7 ps | `signoff_5` |
| Slew, every pin | 320 ps (SDC) | 272.5 ps at SS, 252.5 at TT, 264.5 at FF | `signoff_5` |
| Static IR drop, tile macros at 4 mW | 3% per rail | 2.23% (15.6 mV) | `signoff_5` |
| Power at TT, workload | no limit set | 72.26 mW, 40.41 in macros, 9.65 in the clock | `signoff_5` |
| DRC, routing | clean | 0 markers, 0 router markers, no open or short | `signoff_5` |
| LVS | clean | passes (metal traced to cell pins; ASAP7 has no LVS deck) | `signoff_5` |
| Global route overflow | 0 | 0 | `signoff_5` |
| Die area | at most 31,564 um2 | 31,563 um2 (355.32 x 88.83 um) | `signoff_5` |
| Utilization (cells, taps, macros over core) | 47% at freeze | 46.9% placed, 50.4% final | `signoff_5` |
| SLVT share of cells | at most 32% | 3.8% | own floorplan check, `signoff_5` |
| Scan chains | 16, balanced within 10 flops | 16 of 611 to 612 flops, reg_clk flops ahead of the lockup latch | own checks, `signoff_5` |
| Floorplan, pins, layers, macro tracks | as specified | 42 of 42 floorplan checks pass | `signoff_5` |
| Planned size | about 48,000 cells | 52,088 at synthesis, 48,522 logic cells routed, 61,471 placed cells with 8,348 hold buffers | `signoff_5` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30, 19 of 20 | `signoff_5` |
| Line and branch coverage | 90% | 100% lines, 100% branches | `signoff_5` |
| Equivalence, gate simulation, crossings, structure | pass | pass | `signoff_5` |
| Scan shift through every chain | 16 chains shift | passes, 16 chains, 9,780 flops | own check, `signoff_5` |
| Four-state run, control outputs after reset | no unknown | failed on the build's RTL text (Icarus cannot elaborate it); passes on the current RTL (2274b5e) | own check, `signoff_5` and a run on 2274b5e |
| Alignment network, routed path to each load over its distance from the driver | at most 1.5 | fails: 3 of the 20 longest nets over, worst 2.03 | own check, `signoff_5` |
| Alignment network, routed length over the pins' half perimeter (fan-out, for information) | not bounded | up to 1.59 | own check, `signoff_5` |

The first routed run (`runs/signoff_2.rst`) missed setup by 44.3 ps, shift hold on 707 endpoints and
the drop at 3.12%; the second (`runs/signoff_3.rst`) closed those; `signoff_4` closed port skew, slew
and setup margin and left one hold miss, which the ECO stage of `signoff_5` closes. Figures name the run that made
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
