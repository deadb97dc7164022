Mutants: the patience setting again, with sign-off 1.6d
=======================================================

``runs/mutants_4.rst`` ran the mutation check with ``patience = 10`` and found that the setting changed
no verdict, while five of the survivors' ABC runs had ended without a line. Sign-off is now at version
1.6d, so the run was made again on commit 2dadfe8 (the RTL of release 1.2), to see whether the setting
or the new version decides more of the survivors' proofs.

The run read a copy of ``signoff/sru.toml`` under ``build/patience2/`` with ``name = "sru"`` and
``patience = 10`` added, so that the pending row still applied::

    signoff run build/patience2/sru.toml --only lock,design,bench,mutants -j 4 --out build/signoff-patience2

It ran from 04:23:59 to 04:27:39, beside the detailed route stage of ``signoff_13`` (8 threads)::

    OPEN  mutants      1 of 2 items passed, 218 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Every one of the 51 mutants has the verdict that it has in ``signoff_13``'s full run without the
setting (41 caught, 9 survived, 1 proved equivalent, compared by number and draw in the two
``mutants.csv`` files). Each survivor's proof command is the one that ``runs/mutants_4.rst`` quotes,
``prlimit --cpu=20`` and ``dprove -r -m -j -F 2 -V 0 -A 8 -E 500`` included, so the setting still leaves
the proofs' limits as they are. This time every survivor's log holds a verdict, each within 0.04 s:

========== ===============================================================
Survivor   Last lines of ``mutants/proofs/proofN.log``
========== ===============================================================
1          No output failed in 7 frames; reached limit on the number of
           timeframes (8)
2          Output 0 of miter asserted in frame 0; not equivalent
8          Output 0 of miter asserted in frame 6; not equivalent
12         Output 0 of miter asserted in frame 2; not equivalent
15         combinational; SATISFIABLE
19         Output 0 of miter asserted in frame 0; not equivalent
27         No output failed in 7 frames; reached limit of 8 timeframes
96, 107    No output failed in 7 frames; reached limit of 8 timeframes
========== ===============================================================

What binds is the proof's bound of 8 frames, which the setting does not change: survivors 1, 27, 96
and 107 run out of frames undecided, and the other five are decided as different, as 2, 12, 15 and
19 were in ``runs/mutants_4.rst``. Survivor 8 is now decided too, at frame 6. Where in the miter the
difference shows was not read for this run. No longer limit could replace a survivor that a decided
proof shows to differ, so the setting would change no verdict, and ``signoff/sru.toml`` stays as it
is. The count stays 23 of 30, with 18 of 20 in control logic.
