Mutants: the patience setting and proofs of three survivors
===========================================================

The mutation check stood at 23 of 30 against 26 (``runs/mutants_3.rst``). Sign-off replaces a survivor
when its proof shows that no output changes, and a proof still undecided after about a minute leaves a
survivor. The top-level setting ``patience`` multiplies every tool's time-out. We ran the check on
0628a76 with ``patience = 10`` and without it, to see whether the survivors' proofs were being cut
short, and wrote k-induction proofs for survivors 2, 12 and 19.

The patience setting
--------------------

Both runs used ``--only lock,design,bench,mutants -j 4``. The run with the setting read a copy of
``signoff/sru.toml`` under ``build/`` with ``name = "sru"`` and ``patience = 10`` added, so that the
pending row still applied. Its output is ``build/signoff-patience``, and that of the run without it is
``build/signoff-baseline``::

    patience = 10   OPEN  mutants      1 of 2 items passed, 396 s
                            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    no setting      OPEN  mutants      1 of 2 items passed, 357 s
                            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Each survivor gets one ABC run in ``mutants/proofs``, and its command line is the same in both runs
apart from the folder::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof2.blif; strash; miter proof.aig; scleanup;
      &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The engine is ABC's ``dprove`` after register and signal correspondence, with BMC to 8 frames,
induction to 2 frames and 500 conflicts, under a CPU limit of 20 s. The setting leaves that limit as
it is. A log with no line was never written after its command started, so ABC ended without a
verdict. The times below run from the command file to the last write of the log.

========== ========================================= ========================================= =========================
Survivor   ``patience = 10``                         No setting                                CI command, ``-j 8``
========== ========================================= ========================================= =========================
1          no line                                   no line                                   no line
2          no line                                   not equivalent, frame 0 (15 s)            no line
8          no line                                   no line                                   no line
12         not equivalent, frame 2 (19 s)            not equivalent, frame 2 (15 s)            no line
15         satisfiable, combinational (2 s)          satisfiable, combinational (2 s)          satisfiable (3 s)
19         not equivalent, frame 0 (20 s)            no line                                   no line
27         no line                                   no line                                   no line
96, 107    no line                                   no line                                   no line
========== ========================================= ========================================= =========================

A decided log reads::

    Output 0 of miter "proof_proof_miter" was asserted in frame 2. Time =     0.00 sec
    Networks are not equivalent.

The third column is a run of the CI command (coverage included) at ``-j 8`` on the same RTL and bench,
in ``build/signoff-ci``, with the same count. Survivors 2, 12 and 19 are decided in one run and not in
another, and fewer are decided under more load, so their runs end close to the CPU limit. Every
decided proof finds a difference, so a longer limit would not replace 2, 12, 15 or 19. The other five
were never decided, and the setting does not lengthen their limit. The frame is in each case the first
one in which the mutated clock enable itself differs from the original's: frame 0 in reset for 2 and
19, and frame 2 for 12, the first out of reset after a start from zeros. ``mutants.csv`` gives the
same verdict for every mutant in both runs (only the run that caught mutants 3, 4 and 92 differs), and
the count stays 23 of 30, with 18 of 20 in control logic. The setting changed no verdict, so
``signoff/sru.toml`` stays as it was.

Proofs of survivors 2, 12 and 19
--------------------------------

Each harness holds the original module and a copy with sign-off's mutation side by side on the same
inputs and asserts every output equal at every step. The copy is made at run time by a patch to the
module in ``rtl/``, so it follows the RTL and the proof stops if the patched lines change. The
mutations are those of the run's ``mutated.v``, where ``_01165_`` is the core reset and ``on`` the
mutant select: entry 3's enable ``_01283_ | (_01165_ & ~on[2])``, line 1's history write enable
``_01439_ | (_01165_ | on[12])`` and line 0's current write enable ``_01436_ | (_01165_ ^ on[19])``.
The clock toggles at every step (``multiclock on``), and the kit clock gate is modelled from its
Liberty function as a latch open while the clock is low, followed by an AND. Every proof starts from
zeros in reset, reads an unknown as 0 in both copies, and drops any assertion of the RTL. The register
file macros are the simulation models in ``models/``. Unlike the proofs of 1 and 15, which state the
mutated logic inside one copy of the design, these compare two copies.

========= ==================================== =================================================== ======================== ======
Survivor  Place                                Proof                                               Verdict                  Time
========= ==================================== =================================================== ======================== ======
2         ``sru_history_fifo.sv`` line 64,     ``fifo_entry_reset``: every output in every cycle   fails, ``head_data`` at  12 s
          entry 3's clock enable                                                                   step 13 (listed miss)
2         same                                 ``fifo_entry_reset_outside_reset``: every output    proved by k-induction,   3 s
                                               outside reset, resets of two edges or more          depth 6
12        ``sru_sram_line_history.sv`` line    ``history_line_write_gate``: read data, with the    proved by k-induction,   43 s
          30, line 1's history write gate      line memory and read gate as invariants             depth 4
19        ``sru_sram_line_current.sv`` line    ``current_line_write_gate``: as for 12              proved by k-induction,   31 s
          33, line 0's current write gate                                                          depth 4
========= ==================================== =================================================== ======================== ======

Each proof has a bad-input run that must fail on its output check. The line runs drop the
invariants, so that the failure they report is at the read port.

=================================== ============================================== ==============================
Run                                 Bad input                                      Result
=================================== ============================================== ==============================
``history_line_write_gate_fault``   the mutated line also writes in reset          ``read_data_equal`` at step 3
``current_line_write_gate_fault``   the mutated line also writes in reset          ``read_data_equal`` at step 3
``fifo_entry_reset_short_reset``    a reset of one edge, compared outside reset    ``head_data_equal`` at step 11
=================================== ============================================== ==============================

For 12 and 19 the write port of the model stores only when ``wen_in`` is high, so an extra edge of the
write clock changes nothing, in reset or out of it. The line proofs leave ``scan_en`` free.

Survivor 2 is not proved. The FIFO harness holds ``scan_en`` at 0 as in functional mode, and assumes
no push into a full FIFO that is not popped (the sequencer's own limit, ``tests/formal/fifo_entry_clock``)
and a reset of at least two edges (the interface asks for four cycles). The counterexample, one step a
half cycle::

    SBY 21:58:19 [build/proofs/fifo_entry_reset] summary:   failed assertion
    fifo_entry_reset_harness.head_data_equal at fifo_entry_reset_harness.sv:83.7-83.73 step 13

After a reset of two edges, three beats are pushed and popped, so the read pointer stands at 3 with
nothing stored. The next reset edge loads the head register from entry 3. The original wrote entry 3
with ``push_data`` at every edge of the first reset, and the mutant kept its start value, so
``head_data`` reads 0x80080000000200 against 0 with ``head_valid`` low. The second reset edge loads
the head from entry 0, which both copies hold alike, and outside reset every output is then proved
equal. After a reset of one edge the difference stays until the next beat reaches the head, as the
short reset run shows. In ``sru`` the head is ``history_pixels`` and ``history_settings_index``, which
the current input stage's item register loads at every edge in reset, so the one cycle of difference
enters the pipeline. Whether it reaches ``disp_tdata`` or ``hist_tdata`` was neither proved nor
simulated.

``make mutant-proofs`` now runs every proof and bad-input run and fails at the end if any missed. It
took 3 min 6 s on c8b0e57 and failed on ``fifo_entry_reset`` alone, before the proofs of the next
section. So that this listed miss does not stop CI before the placement, ``make test`` now runs every
step and fails at the end if any failed.

Survivor 2 beyond the FIFO
--------------------------

The FIFO's head is read only by the current input stage, so we followed ``head_data`` from there to
the ports. Each proof holds the original and a copy side by side on the same inputs, with one core
reset for every stage as in ``sru``, ``scan_en`` at 0 and the settings as free inputs. No minimum
reset length is assumed, so a reset of one edge is covered too. Each proof is by k-induction to
depth 4 with yices. It asserts the stage's control equal in every cycle and its history data equal
wherever the stage's valid flag is high. Each later stage assumes of its inputs what the stage before
it asserts of its outputs, so together they cover the path from the FIFO to the ports.

============================ ==================================================================== ======= ==========
Proof                        Boundary                                                             Verdict Time
============================ ==================================================================== ======= ==========
``fifo_entry_reset_window``  FIFO, current input and line buffer (line macros cut), to the window proved  26 s
``fifo_entry_reset_compare`` compare stage, windows differing only where ``window_valid`` is low  proved  16 s
``fifo_entry_reset_blend``   blend stage, results differing only where ``compare_valid`` is low   proved  6 min 18 s
``fifo_entry_reset_output``  output stage, beats differing only where ``beat_valid`` is low       proved  5 s
============================ ==================================================================== ======= ==========

The window proof shows where the difference goes. It is born at a reset edge in ``head_data`` with
``head_valid`` low and with no stripe, flush or drain under way. The item register loads it at the
next reset or advance edge with ``item_valid`` low. It then moves down the transport and capture
registers with their valid flags low, so no line macro write takes it. In a reset of five or six
edges it reaches the window's centre and left columns. There ``centre_output_row`` is low, and the
first item to enter the window after the reset opens a stripe, so no window with ``window_valid``
high reads it. The line macros are cut, and both copies read the same free data. This is sound
because the proof also asserts equal read and write enables and addresses, and equal write data
wherever the write enable is high. The compare and blend stages load every register of a stage at
once with its valid flag. The output FIFO is written only with valid beats, so every port of the
output stage is equal in every cycle. ``advance`` is a free input of the window, compare and blend
proofs, and the output proof shows it equal.

The blend proof is the slow one. We first ran the whole path from the FIFO to the ports as one proof,
and its induction step was still open after 30 min, so we stopped it and split the path by stage. A
trial with the blend's invariants up to its second stage alone took 2 min 13 s, so most of the time
goes to the step into the carry-save product.

============================================= =========================================== =========================================
Bad-input run                                 Bad input                                   Result
============================================= =========================================== =========================================
``fifo_entry_reset_window_lost_write``        the mutant also drops entry 3's push term   ``live_entry_equal`` at step 9
``fifo_entry_reset_compare_valid_difference`` the windows also differ where valid is high ``compare_first_history_equal`` at step 3
``fifo_entry_reset_blend_valid_difference``   the results also differ where valid is high ``blend_index_equal`` at step 3
``fifo_entry_reset_output_valid_difference``  the beats also differ where valid is high   ``output_equal`` at step 3
============================================= =========================================== =========================================

The run lines read::

    SBY 23:18:36 [build/proofs/fifo_entry_reset_window] summary: successful proof by k-induction.
    SBY 23:25:29 [build/proofs/fifo_entry_reset_blend] summary: successful proof by k-induction.
    SBY 23:25:37 [build/proofs/fifo_entry_reset_output] summary: successful proof by k-induction.
    SBY 23:25:46 [build/proofs/fifo_entry_reset] summary:   failed assertion
      fifo_entry_reset_harness.head_data_equal at fifo_entry_reset_harness.sv:83.7-83.73 step 13

``make mutant-proofs`` now runs these proofs and bad-input runs. It runs ``fifo_entry_reset`` as a
proof that must fail on ``head_data_equal``, the difference that the stage proofs show never reaching
a port. The target passes as a whole in 9 min 51 s on 2bce551, against 3 min 6 s on c8b0e57, so
``make test`` takes about 7 min longer. By these proofs, survivor 2 leaves every port of ``sru`` as
it is.

Not run or not changed
----------------------

- Sign-off counts none of these proofs, so the mutation check stays at 23 of 30. Survivor 2 is now
  proved port-equivalent by our own proofs, which sign-off does not read.
- Survivors 8 and 27 still rest on reasoning (``runs/mutants_3.rst``), and the two survivors of the
  control draw, 96 and 107, were not examined, since that draw passes at 18 of 20.
- The proofs are per module or per stage, with free inputs except for the environment stated above.
  No single proof covers ``sru`` as a whole. The proofs of survivor 2 hold ``scan_en`` at 0, leave the
  settings free and cut the line macros.
- No flow stage and no full sign-off run was made. The table of runs keeps no row for mutant runs, as
  before.
