Release 1.1
===========

Release 1.1 is commit e665a12. ``signoff run signoff/sru.toml --release`` judged the
build of the closure run ``signoff_8`` (``runs/signoff_8.rst``, a fresh clone of e665a12) on its own
output folder (``build/signoff-release``), from 19:37:14 to 20:19:16, beside the closure run's own
sign-off. The release bars allow no open item::

    FAIL  mutants      1 of 2 items passed, 2504 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_cycle=4 bench_latency_cycles=46 synth_cells=51729 die_area_um2=31563
    core_area_um2=29681 cell_area_um2=8568 wire_length_um=4.1797e+05 power_mw=72.214 period_ns=0.889
    setup_slack_ns=0.034721 hold_slack_ns=0.004067 timed_endpoints=41188
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Release 1.1 therefore goes out from this routed database without sign-off. The one item that fails is
the row of ``signoff/pending``:

============ =========================================================================================
Check        Figure and cause
============ =========================================================================================
``mutants``  23 of 30 caught against 26 (18 of 20 in control logic, which passes). The seven survivors
             leave every port unchanged, two of them proved (``runs/mutants_2.rst``). Assertions of
             the specification's internal rules catch five of them in RTL simulation, but the mutant
             runs simulate the Yosys netlist of the RTL read without assertions
             (``runs/mutants_3.rst``)
============ =========================================================================================

Every other check passes, the record check among them, and so does every one of the project's own
checks on this database (``runs/signoff_8.rst``). Against release 1.0 the hold miss of
``registers.weight_curve[9]`` is closed (hold +4.1 ps at FF, +7.3 at SS), port register skew is 32.1
ps against 38.4, and the alignment network passes (worst 1.50 against 3.10). The hand-off views are
those that ``make signoff`` built in the closure run, read back by ``make views-check``.
