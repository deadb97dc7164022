Own checks on the routed block
==============================

``make signoff`` ran the project's own checks on the final database of ``route_3`` (commit 095ecab)
after the sign-off run. The tool's lines:

Floorplan and scan targets (``scripts/check_floorplan.tcl``)::

    42 passed, 0 failed

Scan shift simulation (``scripts/scan_shift``, Verilator, the final netlist written from
``11_final.odb``)::

    scan flops 9682, on traced chains 9682, lockup latches 1
    PASS scan-shift: 16 chains of 605 to 606 flops (spread 1) hold all 9682 scan flops, and 128 bits on
    each chain arrive at scan_out exactly one chain length later at 100 MHz

The shift simulation has no cell or wire delays, so it does not see the four chain steps from reg_clk
flops to clk flops that miss hold in shift mode by up to 329 ps (``runs/signoff_2.rst``); sign-off's
shift-mode hold does.

Four-state run (``scripts/four_state``, Icarus)::

    sampled 12 control outputs at 2009 clock edges from 17.722 to 1537.475 ns, with 16 tile requests and 31 display beats
    PASS four-state: no control output unknown at 2009 edges of clk and reg_clk from 17.722 ns, when both
    resets have acted, ...

Alignment network nets (``scripts/align_nets.tcl``, limit 1.5), which fails::

    alignment network: 5305 nets from 4 tile macros, 512 capture registers and 36 select registers to 288 window registers
    net                                                  fanout routed_um  guide_um   hpwl_um    far_um  ratio  driver
    net3066                                                  32    166.10    157.89     68.90     50.14   2.41  place3067/Y
    net2421                                                  50    165.28    155.04     69.28     68.00   2.39  place2422/Y
    ...
    net2455                                                  32    107.64    100.32     53.34     52.63   2.02  place2456/Y
    shorter network nets over 1.5: 252 of 5285
    FAIL align-nets: 20 of the 20 longest network nets exceed 1.5 times their pin-to-pin distance (worst net3066, 2.41)

The twenty longest network nets are the buffered fan-out of the offset selects, each with 26 to 50
loads; the check divides their routed length by the half perimeter of their pins' box. A tree to 32
loads spread over a 69 um box is longer than that box's half perimeter even without a detour, so the
figure does not separate detours from fan-out; the check stays as it is and this is a listed miss. A
measure per load (the routed path from driver to load over their distance) has not been written.
The 252 shorter nets over 1.5 have not been read one by one.
