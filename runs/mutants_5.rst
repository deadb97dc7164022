Mutants: two further draws, for a review
========================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and ``--seed``
draws others, for a review. The locked draw catches 23 of 30 (``runs/mutants_4.rst``), against 26. To
see whether that draw is typical of the bench, ``signoff run signoff/sru.toml --only mutants --seed N
--out build/signoff-mut-seedN -j 7`` ran for seeds 2 and 3 on the build of ``signoff_11``, side by side,
from 21:59 to 22:02. These runs are no sign-off and do not change the pending row's count.

====== ======================= ======================= ==========================================
Draw   All modules             Control logic           Survivors
====== ======================= ======================= ==========================================
locked 23 of 30 (77%), open    18 of 20 (90%)          1, 2, 8, 12, 15, 19, 27; control 96, 107
seed 2 28 of 30 (93%), passes  20 of 20 (100%)         13, 16 (one more proved equivalent)
seed 3 27 of 30 (90%), passes  18 of 20 (90%)          2, 5, 15; control 98, 104
====== ======================= ======================= ==========================================

The survivors of the two draws, as sign-off names them:

- Seed 2, 13: ``rtl/sru_sram_line_current.sv:33``, ``rst`` inverted in ``write_enable | rst`` of line
  0's current regfile write gate. The locked draw's survivor 19 is the same term.
- Seed 2, 16: ``rtl/sru_clock_gate.sv:9``, the clock inverted at the CLK pin of
  ``history.warp.history_gate``. The locked draw's survivor 15 is a clock inverted at another gate.
- Seed 3, 2: ``rtl/sru_tile_buffer.sv:175``, ``~entry_writing[0]`` stuck at 0 in ``pending_valid``, so
  that a fill entry still being written no longer holds back a slot's release. The locked draw's
  survivor 27 is a term of the same release.
- Seed 3, 5: ``rtl/sru_vector.sv:294``, bit 7 of ``row_mask[s]`` stuck at 1 in slot 29's
  ``release_ready``, so that slot 29 can be released before its row 7 is written.
- Seed 3, 15: ``rtl/sru_history.sv:271``, the core reset inverted in the reset of ``history_busy``.
- Seed 3, control 98: ``rtl/sru_vector.sv:127``, bit 8 of ``block_row + 10'd1`` stuck at 0.
- Seed 3, control 104: ``rtl/sru_history_fifo.sv:79``, ``rst`` stuck at 0 in ``head_load | rst`` of
  the FIFO head's clock gate.

Five of them were written by hand into copies of 30c4650 (seed 3, 15 into one of 6f27101, with the same RTL) outside the repository, each only where
sign-off names it (the line 0 wrapper through a parameter of the copy), and ``signoff run
signoff/sru.toml --only design,bench --out build/sig -j 3`` ran in each copy:

=================== ====================================== =========================================
Mutant              First failure                          Bench runs failed
=================== ====================================== =========================================
seed 2, 13          ``port_gates_open_in_reset``           12 of 12
seed 3, 2           ``slot_released_after_rows_written``   12 of 12 (slot 0 released with row 8
                                                           missing, and others)
seed 3, control 104 ``head_gate_open_in_reset``            12 of 12
seed 3, 5           none                                   0 of 12: bench and design pass
seed 3, 15          none                                   0 of 12: bench and design pass
=================== ====================================== =========================================

The RTL assertions of the specification's internal rules (Verification) catch three of the five, as
they caught five of the locked draw's survivors (``runs/assertions_1.rst``). Sign-off's mutant runs do
not simulate them, so they add nothing to its count.

Weaknesses of the bench, which the locked testbench cannot take up:

- Seed 3, 5 passes every bench run and fires no assertion, so no run releases slot 29 with only its
  row 7 still to be written. A copy of 3c1d1ae with one ``$display`` in the release check, which prints
  the last row written to the banks before each release, ran the bench (``--only bench``, 12 runs,
  2,985 releases): 351 of the 432 (slot, row) pairs occur as the last row, row 0 and row 8 for every
  slot and the other rows for 34 to 38 slots each. Slot 29 was released twice with row 7 last, and
  the assertion still did not fire under the mutant, which suggests that row 7 was then already in
  the fill entries, whose pending check holds the release back as well. That was not traced. The gap,
  as far as this shows, is a row 7 of slot 29 that arrives after the other eight have left the fill
  entries.
- Seed 3, control 98: the bench's stripes have at most 8 block rows (``model/gen_cases.py``), so the
  block row counter never counts past 7, and its bits 3 to 9 never rise, while a stripe may have up to
  1,024 block rows. Line and branch coverage are 100% because the counter's statements all run.
  Sign-off measures no toggle coverage.
- Seed 3, 15 passes every bench run. With the reset inverted, ``history_busy`` stays 0 outside a reset,
  so ``STATUS.IDLE`` (``rtl/sru_registers.sv``) reads 1 whenever the settings queue is empty and the
  current side is idle, even while the history side still works. No bench read of ``STATUS`` lands in
  such a cycle. Whether such a cycle can occur at all was not proved, so this is either a gap of the
  bench or an equivalent mutant.

Not written by hand: seed 2's survivor 16. It is the kind of the locked draw's survivor 15,
a clock inverted at a gate, which ``tests/formal/fifo_entry_clock`` proves leaves every port unchanged
for FIFO entry 0, not for the warp's gate.
