Release 1.3
===========

Release 1.3 is commit 093795a. ``signoff run signoff/sru.toml --release --out build/signoff-release
-j 8`` judged the build of the closure run ``signoff_16`` (``runs/signoff_16.rst``, a fresh clone of
093795a) on its own output folder, from 10:48:54 to 10:59:28, after the closure run's own checks. The
release bars allow no open item::

    FAIL  mutants      1 of 2 items passed, 625 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every other item passes, the record among them: the figures of ``runs/signoff.csv``, written by the
closure run's ``--record``, agree with this run's. The only failing item is the mutant count, 23 of
30 caught against 26, listed in ``signoff/pending``. Release 1.3 is therefore not signed off.

Against release 1.2 (``runs/release_4.rst``) the RTL, synthesized netlist, placement and pins are the
same. The clock tree stage deletes the old scan step buffers in the order of their names, so the repair
cells take other database slots and the routes differ: setup at SS +27.39 ps against +28.16, hold at FF
+3.74 ps against +4.02, the same 3,641 hold cells and 71.21 mW.
