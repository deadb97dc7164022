Fresh clone of release 1.4
==========================

One ``make signoff THREADS=8`` in a fresh clone of commit 8f9c485 at a new path, with ``build/``
linked to an empty folder, from 00:15:13 to 02:16:40 (2 h 1 min, with the closure run ``signoff_18``,
release 1.4's ``--release`` run and a CI run beside it). Every stage ran from synthesis. The make
exited 0.

Every database that the stages wrote is ``signoff_18``'s, byte for byte, and up to the detailed route
also ``signoff_17``'s:

================================ ================================
File                             MD5
================================ ================================
``1_synth.v``                    3b3b8ddaa2511f529202751a4c500ae3
``7_place.odb``                  ecb5be0d17aff5ed2188fa7579629ee4
``8_cts.odb``                    73b4f9c439634916ba0f6a9766255769
``9_global_route.odb``           f5e92f85ada5ebe78766c4d8a117041a
``10_detail_route.odb``          c90f26a015b89bb5f02bf1a022793813
``10_eco.odb``                   861c5b73eb9cc5612d398fc0648d9a80
``11_final.odb``                 a0be41b2696d2ab4c27ef1f6d7445059
================================ ================================

``11_final.gds`` differs from ``signoff_18``'s only in the library header (BGNLIB) and 148 structure
headers (BGNSTR), which carry the time of writing, of 10,978,424 records. Of the hand-off views, the
LEF, the netlist, the three Liberty views, the six SDC files and the chain file are ``signoff_18``'s
byte for byte, and the SPEF differs in its ``*DATE`` line alone.

Sign-off gives ``SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants``, and its
``runs/signoff.csv`` is ``signoff_18``'s file. Every own check passes, with ``signoff_18``'s figures
(``runs/signoff_18.rst``): the 42 floorplan checks, scan shift, the four-state run, ``long-stripes``,
``register-edges``, the alignment network, ``make hold-cells`` (3,384 cells in 286.9 um2), the clock
reports and the views check (25.318 and 3.985 ps).

CI (``.ci/run`` in a fresh clone of d36292b, which records release 1.4, with an empty ``HOME``) ran
from 01:45:40 for 1,218 s beside this run and exited 0.
CI in a fresh clone of 8bc6abb, which adds this record, ran from 02:17 for 1,290 s and exited 0.

Sign-off's DRC with ``--seed 2`` and ``--seed 3`` (``signoff run --only drc -j 4``) on release 1.4's
build passes in both draws, each on 65 of the die's 324 windows. Which windows the three draws cover
together was not read.
