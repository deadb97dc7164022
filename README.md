# Cumbresa-SRU

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor, built as one flat ASAP7 hard macro for 1.125 GHz. It blends each upscaled current luma
pixel with a motion-compensated history pixel from the previous output frame, weighted by how well
their 3x3 neighbourhoods match, and returns a display pixel and an updated history pixel with its
confidence, four pixels a cycle. History tiles come from the memory fabric into four 256x128 SRAMs,
and two-line windows of current and warped history sit in four regfile macros.

![Routed layout](runs/route_4_wires.png)

The picture shows the signal wires of the routed block of the second pass (`runs/signoff_3.rst`,
355.32 x 88.83 um): the four tile macros upright in two back-to-back pairs, each macro's pins facing a
band of logic, M6 (cyan) carrying their nets over the pairs, and the line macros in the east band.

## Status

**Not signed off.** The RTL is frozen at commit b8563cf (`runs/rtl_freeze.rst`). The flow runs from
a clean checkout to a routed, filled GDS with 0 DRC markers and a full sign-off report. In the last
run (`runs/signoff_3.rst`, commit a4fce5a, whose flow is HEAD's) 23 checks pass, among them routing,
DRC, LVS, power, IR drop, equivalence, gate simulation, crossings and the SDC checks. Open, each in
`signoff/pending` with its figures:

- hold: 1.7 ps at SS on one endpoint and 2.1 ps at FF on five, all QN-to-SI scan steps;
- slew: one pin at 330.4 ps at SS and nine at up to 323.0 ps at FF, against 320 ps;
- port register skew: 13 of 520 registers over 44.45 ps, worst 73.6 ps at SS;
- mutants: 22 of 30 caught, the eight survivors traced and unobservable at the ports.

`runs/signoff.csv` holds the figures of that run, written by `signoff run --record`; a repeat of the
run with HEAD's pending list gave SIGNOFF FAIL only on the pending row for that record, now removed.

The project's own alignment-net check also fails: the 20 longest network nets, the offset selects'
fan-out of 26 to 50 loads, run up to 2.41 times their pins' half perimeter (`runs/own_checks_2.rst`,
and again in the second pass). Closing the last misses by ECO on the routed database is not done: an
ECO stage was tried and withdrawn (`runs/eco_1.rst`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 pixels per cycle | 4.0 | signoff `bench`, `signoff_3` |
| Latency, input to output beat | 48 cycles | 46 | signoff `bench`, `signoff_3` |
| Core clock, func, extracted | 889 ps, slack >= 0 | +18.5 ps at SS, +151.5 at TT, +224.3 at FF | `signoff_3` |
| Hold, func and shift, extracted | >= 0 | -1.7 ps at SS (1 endpoint), -2.1 ps at FF (5), +1.5 at TT | `signoff_3` |
| Setup, shift (10 ns) | >= 0 | +839.1 ps | `signoff_3` |
| Port register skew, every corner | 5% of the period (44.45 ps) | 73.6 ps at SS, 58.4 at TT, 53.7 at FF (13 of 520 over) | `signoff_3` |
| Clock pin slew at TT | 60 ps | 33.0 ps | `signoff_3` |
| Slew, every pin | 320 ps (SDC) | 330.4 ps on one pin at SS, 323.0 on nine at FF | `signoff_3` |
| Static IR drop | 3% per rail | 1.85% (12.95 mV) | `signoff_3` |
| Power at TT, workload | no limit set | 56.05 mW, 24.54 in macros, 9.53 in the clock | `signoff_3` |
| DRC, routing | clean | 0 markers (65 of 324 windows), 0 router markers, no open or short | `signoff_3` |
| LVS | clean | passes (metal traced to cell pins; ASAP7 has no LVS deck) | `signoff_3` |
| Global route overflow | 0 | 0 | `signoff_3` |
| Utilization (cells, taps, macros over core) | 47% at freeze | 46.6% placed, 50.3% final | `signoff_3` |
| Outline | 4:1, long edges north and south | 355.32 x 88.83 um die | `signoff_3` |
| SLVT share of cells | at most 32% | 4.3% | own floorplan check, `route_3` |
| Scan chains | 16, balanced within 10 flops | 16 of 605 to 606 flops, reg_clk flops ahead of the lockup latch | own floorplan check, `signoff_3` |
| Floorplan, pins, layers, macro tracks | as specified | 42 of 42 floorplan checks pass | `signoff_3` |
| Planned size | about 48,000 cells | 51,540 at synthesis, 47,970 logic cells routed | `signoff_3` |
| Mutants caught | 26 of 30, 14 of 20 in control | 22 of 30, 18 of 20 | `signoff_3` |
| Line and branch coverage | 90% | 100% lines, 100% branches | `signoff_3` |
| Equivalence, gate simulation, crossings, structure | pass | pass | `signoff_3` |
| Scan shift through every chain | 16 chains shift | passes, 16 chains, 9,682 flops | own check, `signoff_3` |
| Four-state run, control outputs after reset | no unknown | none unknown at 2,009 edges | own check, `signoff_3` |
| Alignment network, routed length over pin-to-pin distance | at most 1.5 | fails: 20 longest nets up to 2.41 (fan-out nets of 26 to 50 loads over their pins' half perimeter) | own check, `own_checks_2`, `signoff_3` |

The first routed run (`runs/route_3.rst`, `runs/signoff_2.rst`) missed setup by 44.3 ps, shift hold on
707 endpoints and the drop at 3.12%; the second pass closed those three.

Figures name the run that made them. SRAM views are typical only, with a 10% derate, so slack on
paths through the macros is an estimate.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `doc/` | Specification, interface and register map, design review findings |
| `rtl/` | SystemVerilog, one module per file, top `sru` |
| `models/` | Simulation models of the two regfile macros |
| `model/` | Bit-exact reference model in Python, the case generator and its tests |
| `tests/cases/` | Generated stimulus and expected output for the testbench |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration for synthesis and the project's own OpenROAD stages |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, four-state run, alignment nets, clock report, route probe |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (sign-off checks, version 1.6 or later), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform at `$FLOW_HOME`, Yosys with the slang front end,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with pytest. Only `signoff run` signs the design
off. There is one level, so the level's own timing is the flat timing, and no separate flat-timing
script is needed. `.ci/run` checks that the tools are present and installs pytest.

## Use

    make test        # the CI test: signoff lock, design, bench, coverage and mutants,
                     # model tests, the flow through placement, signoff --early, floorplan check
    make place       # synthesis and the own stages through detailed placement
    make signoff     # every stage to GDS, the full signoff run and the own checks
    make scan-shift four-state align-nets    # the own checks alone

`build/` holds all output. Stages rerun when the content of their inputs changes.
