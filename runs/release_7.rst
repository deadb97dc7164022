Release 1.4
===========

Release 1.4 is commit 8f9c485. ``signoff run signoff/sru.toml --release --out build/signoff-release
-j 4`` judged the build of the closure run ``signoff_18`` (``runs/signoff_18.rst``) on its own output
folder, from about 01:14 to 01:40, after the closure run's own checks and beside the fresh-clone run
``signoff_19``. The release bars allow no open item::

    FAIL  mutants      1 of 2 items passed, 1598 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every other item passes, the record among them: the figures of ``runs/signoff.csv``, written by the
closure run's ``--record``, agree with this run's. The only failing item is the mutant count, 23 of
30 caught against 26, listed in ``signoff/pending``. Release 1.4 is therefore not signed off.

Against release 1.3 (``runs/release_6.rst``) the register block answers the restart of a write cut off
by a register-clock reset without writing again (``runs/restart_1.rst``), and the SRAM macros' hold
times are derated to 55 ps. The netlist, placement, pins and routes are new: setup at SS +25.32 ps
against +27.39, hold at FF +3.99 ps against +3.74, 3,384 hold cells against 3,641, and 71.14 mW
against 71.21.
