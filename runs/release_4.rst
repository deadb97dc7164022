Release 1.2
===========

Release 1.2 is commit 0c25e4b. ``signoff run signoff/sru.toml --release --out build/signoff-release
-j 8`` judged the build of the closure run ``signoff_10`` (``runs/signoff_10.rst``, a fresh clone of
0c25e4b) on its own output folder, from 17:46:17 to 18:08:31, beside the closure run's own checks. The
release bars allow no open item::

    FAIL  mutants      1 of 2 items passed, 1321 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every other item passes, the record among them: the figures of ``runs/signoff.csv``, written by the
closure run's ``--record``, agree with this run's. The only failing item is the mutant count, 23 of
30 caught against 26, listed in ``signoff/pending``. Release 1.2 is therefore not signed off.
