Release run on signoff_9
========================

``signoff run signoff/sru.toml --release --out build/signoff-release -j 8`` on the build of the closure
run ``signoff_9`` (a fresh clone of ede1f2e, ``runs/signoff_9.rst``), from 07:49:04 to 08:13:23, after
the closure run's sign-off had written ``runs/signoff.csv``::

    FAIL  mutants      1 of 2 items passed, 1443 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL sru (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every check but mutants passes, the record check among them. The build is not released: one of the
project's own checks, the clock report at the tree, could not run on it, and setup at SS is 0.03 ps
under the job's +20 ps target (``runs/signoff_9.rst``). Release 1.1 (commit e665a12,
``runs/release_2.rst``) stays the release.
