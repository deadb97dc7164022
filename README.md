# Cumbresa-SRU

Cumbresa-SRU (`sru`) is the motion-compensated recursive super-resolution unit of an 8K TV picture
processor, built as one flat ASAP7 hard macro for 1.125 GHz. It blends each upscaled current luma
pixel with a motion-compensated history pixel from the previous output frame, weighted by how well
their 3x3 neighbourhoods match, and returns a display pixel and an updated history pixel with its
confidence, four pixels a cycle. History tiles come from the memory fabric into four 256x128 SRAMs,
and two-line windows of current and warped history sit in four regfile macros.

![Routed layout](runs/route_3_wires.png)

The picture shows the signal wires of the routed block of run `route_3` (355.32 x 88.83 um): the four
tile macros upright in two back-to-back pairs, each macro's pins facing a band of logic, M6 (cyan)
carrying their nets over the pairs, and the line macros in the east band.

## Status

**Not signed off.** The RTL is frozen at commit b8563cf (its last change, for a setup miss at
placement; `runs/rtl_freeze.rst`). The whole flow now runs from a clean checkout to a routed, filled
GDS with 0 DRC markers and a full sign-off report (`runs/route_3.rst`, `runs/signoff_2.rst`, commit
095ecab): 14 checks pass, routing, DRC, LVS, parasitics, corners, electrical, power and the SDC checks
pass bar the pending rows that the run asked to remove, and these items stay open (all but the last listed in `signoff/pending`):

- setup in func at SS: -44.3 ps on ten input paths from `treq_ready`;
- hold in shift: 707 endpoints, 703 of them D pins that capture nothing in shift mode (now left out by
  the shift SDC) and four reg_clk flops stitched before clk flops (now fixed in the scan stage);
- port register skew: 29 of 520 registers over 44.45 ps at SS, worst 63.8 ps;
- static drop on VSS: 3.12% against 3% (M7 straps now every 20 um);
- mutants: 22 of 30 caught, the eight survivors traced and unobservable at the ports;
- the run record (`runs/signoff.csv`) has no row yet;
- the project's own alignment-net check fails: the 20 longest network nets, the offset selects' fan-out
  of 26 to 50 loads, run 1.63 to 2.41 times their pins' half perimeter (`runs/own_checks_2.rst`).

A second pass with those fixes is at commit a4fce5a: the shift SDC exception, the scan stage's
register-clock flops, M7 straps every 20 um, and setup repaired at global route with 25 ps of margin.
Its results are not in this README until it has run end to end. The port register skew has no fix in
it: an ECO stage on the routed database was withdrawn after its detailed route of 377 touched nets
reached 1.6 million markers (`runs/eco_1.rst`), and moving the clock pins at global route stopped its
hold repair with EST-0104 in a test.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 pixels per cycle | 4.0 | signoff `bench`, `signoff_2` |
| Latency, input to output beat | 48 cycles | 46 | signoff `bench`, `signoff_2` |
| Core clock, func, SS, extracted | 889 ps, slack >= 0 | -44.3 ps (10 endpoints), +104.0 at TT, +184.6 at FF | `signoff_2` |
| Hold, func, every corner, extracted | >= 0 | +0.38 ps at FF, +6.2 at SS, +9.8 at TT | `signoff_2` |
| Hold, shift, extracted | >= 0 | -329 ps at SS (707 endpoints, see above) | `signoff_2` |
| Setup, shift (10 ns) | >= 0 | +833.7 ps | `signoff_2` |
| Port register skew, every corner | 5% of the period (44.45 ps) | 63.8 ps at SS, 55.8 at TT, 51.6 at FF | `signoff_2` |
| Clock pin slew at TT | 60 ps | 57.6 ps | `signoff_2` |
| Static IR drop | 3% per rail | 3.12% on VSS | `signoff_2` |
| Power at TT, workload | no limit set | 56.19 mW, 24.54 in macros, 9.59 in the clock | `signoff_2` |
| DRC, routing | clean | 0 markers (65 of 324 windows), 0 router markers, no open or short | `signoff_2` |
| LVS | clean | passes (metal traced to cell pins; ASAP7 has no LVS deck) | `signoff_2` |
| Global route overflow | 0 | 0 | `route_3` |
| Utilization (cells, taps, macros over core) | 47% at freeze | 46.6% placed, 50.6% final | `route_3`, `signoff_2` |
| Outline | 4:1, long edges north and south | 355.32 x 88.83 um die | `route_3` |
| SLVT share of cells | at most 32% | 4.3% | own floorplan check, `route_3` |
| Scan chains | 16, balanced within 10 flops | 16 of 605 to 606 flops | own floorplan check, `route_3` |
| Floorplan, pins, layers, macro tracks | as specified | 42 of 42 floorplan checks pass | `route_3` |
| Planned size | about 48,000 cells | 51,540 at synthesis, 47,970 logic cells routed | `signoff_2` |
| Mutants caught | 26 of 30, 14 of 20 in control | 22 of 30, 18 of 20 | `signoff_2` |
| Line and branch coverage | 90% | 100% lines, 100% branches | `signoff_2` |
| Equivalence, gate simulation, crossings, structure | pass | pass | `signoff_2` |
| Scan shift through every chain | 16 chains shift | passes, 16 chains, 9,682 flops | own check, `route_3` |
| Four-state run, control outputs after reset | no unknown | none unknown at 2,009 edges | own check, `route_3` |
| Alignment network, routed length over pin-to-pin distance | at most 1.5 | fails: 20 longest nets 1.63 to 2.41 (fan-out nets of 26 to 50 loads over their pins' half perimeter) | own check, `route_3` |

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
