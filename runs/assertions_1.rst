Assertions of internal rules in the RTL
=======================================

The assertions of ``runs/mutants_3.rst`` now stand in the RTL at b378b1b, each in the module where its
rule lives, and the specification lists them (Verification). This run shows that synthesis ignores
them, that the correct RTL passes every bench run with them, and that each one fails on the survivor
that it targets. They do not change the mutant count, because sign-off's mutant runs simulate a
netlist that Yosys writes without them.

Synthesis
---------

Written as plain procedural checks, the assertions did not leave synthesis alone. The release
scoreboard in ``sru_history`` reads the vector unit and the bank pins by hierarchical name, which the
ORFS read (``--keep-hierarchy``) refuses outside an assertion. The ORFS log says only ``Design
elaboration failed``, and the same read by hand gave::

    rtl/sru_history.sv:291:31: error: hierarchical reference across preserved module boundary

With the scoreboard taken out, synthesis ran but the netlist changed. The canonical RTLIL that ORFS
writes after its read differed from the old one only in the order of the wires of
``sru_history_sequencer``, and that order reached the mapped netlist: eight more flops
(``history.vector.slot_side[40..47][0]``) and 43 fewer cells. The cause is the enable chain check's
one flag. Yosys reads it, removes it as unused and leaves the module's wires reordered. A trial with
only that flag declared, and nothing reading or writing it, also changed the sequencer's RTLIL, while
a chain check without any state of its own left the RTLIL the same byte for byte.

The fix puts every check behind an ``ifndef SYNTHESIS`` guard, since yosys-slang defines
``SYNTHESIS`` in every read. Verilator and Icarus still simulate the checks, and sign-off's design
check accepts the guard::

    pass rtl/tool_switches: 0 places where one tool reads other code than another, assertions aside

=========================== ================================ ================================ ====== =====
Build                       Canonical RTLIL MD5              ``1_synth.v`` MD5                Cells  Flops
=========================== ================================ ================================ ====== =====
0628a76, no assertions      a264af264a087b5d432a9221d46289c2 a2afbfb3c275871ad863de7eae602883 51,737 9,776
plain checks, no scoreboard 6d4f5ffcdba2160304daa5323ac391e4 54db8a4c85ee3095d82d067ee86d7e5a 51,694 9,784
b378b1b, guarded checks     a264af264a087b5d432a9221d46289c2 a2afbfb3c275871ad863de7eae602883 51,737 9,776
=========================== ================================ ================================ ====== =====

Each build is ``make synth THREADS=4``. The netlist of b378b1b has the MD5 of the closure build
``signoff_8``, and its synthesis report is the same file as that of 0628a76 (the cells include the
eight macros).

Bench and mutants
-----------------

``signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4``
on b378b1b::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 108 s
            pass lines: 100 % (at least 90), 854 of 854 covered
            pass branches: 100 % (at least 90), 354 of 354 covered
    OPEN  mutants      1 of 2 items passed, 417 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The draw is the one of ``runs/mutants_3.rst``, with the same seven survivors (1, 2, 8, 12, 15, 19 and
27). We then wrote each targeted survivor into its own copy of b378b1b, outside the repository, and
ran ``signoff run signoff/sru.toml --only design,bench`` in each copy. Each mutant went only into the
instance that sign-off names: entry 3 of the FIFO for mutant 2, and, through a parameter of the copy,
line 1's history wrapper for mutant 12 and line 0's current wrapper for mutant 19. Verilator stops a
run at its first failed assertion, so each run shows one.

====== ====================================== ==================================== ===========
Mutant Rule                                   Assertion                            Runs failed
====== ====================================== ==================================== ===========
2      Every clock gate open during a reset   ``entry_gate_open_in_reset``         12 of 12
       (FIFO entry and head gates)
8      Only control state is reset (history   ``enable_chain_clear_in_reset``      2 of 12
       enable chain clear one edge into a
       reset)
12     Regfile write clock only at a write    ``write_clock_at_write``             12 of 12
19     Every clock gate open during a reset   ``port_gates_open_in_reset``         12 of 12
       (regfile port gates)
27     Slot released only after its nine rows ``slot_released_after_rows_written`` 10 of 12
       are written
====== ====================================== ==================================== ===========

The first message of each::

    %Error: sru_history_fifo.sv:102: Assertion failed in sru_tb.dut.history.fifo.entry_check[3].entry_gate_open_in_reset: FIFO entry 3 clock gate closed during a reset
    %Error: sru_history_sequencer.sv:236: Assertion failed in sru_tb.dut.history.sequencer.enable_chain_check.enable_chain_clear_in_reset: history enable chain not clear one edge into a reset
    %Error: sru_sram_line_history.sv:57: Assertion failed in sru_tb.dut.line_buffer.line[1].history_line.write_clock_at_write: regfile write clock pulsed at an edge without a write
    %Error: sru_sram_line_current.sv:69: Assertion failed in sru_tb.dut.line_buffer.line[0].current_line.port_gates_open_in_reset: regfile port clock gate closed during a reset
    %Error: sru_history.sv:296: Assertion failed in sru_tb.dut.history.release_check.unnamedblk1.slot_released_after_rows_written: slot 32 released with rows 011111111 written

Mutant 8 fails only in ``test=core_reset`` (both seeds), the runs that reset the core in mid-traffic,
and mutant 27 passes only those two runs. The counts are those of ``runs/mutants_3.rst``.

Other readers
-------------

- ``make four-state`` (Icarus 13, RTL only) passes with no control output unknown at 2009 edges, 16
  tile requests and 31 display beats, and prints no assertion message. Its test mode with the reset
  of ``history_enable`` removed fails on ``history enable chain not clear one edge into a reset``
  (``sru_history_sequencer.sv:235``), so Icarus runs the checks.
- ``make mutant-proofs`` passes. Both k-induction proofs succeed, and the overrun check fails on its
  assertion at ``entry_check.sv``. The proofs read the RTL through yosys-slang, so they do not contain
  the new checks.
- ``signoff run signoff/sru.toml --only gatesim --out build/signoff-gatesim -j 4`` compiles the RTL
  beside the netlist of b378b1b. All 12 runs pass on the synthesized netlist from all four starts.
  The final netlist is missing from this build, so that half of the check ends in an error and the
  run in SIGNOFF FAIL::

      ERROR gatesim      12 of 13 items passed, 116 s
              error final/build: files.odb: there is no file build/flow/11_final.odb
              pass synth/test=workload: passes from seed1, seed2, seed3, ones
              ...
              pass synth/test=reg_reset,seed=2: passes from seed1, seed2, seed3, ones

Not run
-------

The gate simulation of the final netlist and every layout check need a routed database, and this
build stops at synthesis. ``make signoff`` was not run. Sign-off still counts 23 of 30 mutants, so
the mutants row of ``signoff/pending`` stands.
