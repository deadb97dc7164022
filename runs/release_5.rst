Release 1.2 on a second machine
===============================

``signoff run signoff/sru.toml --release --out build/signoff-release -j 8`` judged the build of the
closure run ``signoff_11`` (``runs/signoff_11.rst``, a fresh clone of 336f6f2, which builds release
1.2, commit 0c25e4b, again) on its own output folder, from 21:17:02 to 21:27:51, after the closure
run's own checks. The release bars allow no open item::

    FAIL  mutants      1 of 2 items passed, 638 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

The verdict and the items are those of ``runs/release_4.rst``. The record passes: the figures of
``runs/signoff.csv``, which ``signoff_10`` wrote and ``signoff_11`` wrote again unchanged, agree with
this run's. The only failing item is the mutant count, 23 of 30 caught against 26, listed in
``signoff/pending``. Release 1.2 is therefore still not signed off.
