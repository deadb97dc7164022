Closure run of release 1.3, from a fresh clone of 093795a
========================================================

One ``make signoff THREADS=8`` in a fresh clone of commit 093795a at a new path, with ``build/``
linked to an empty folder, on the machine of ``signoff_11`` to ``signoff_15``, from 09:09:44 to
10:48:31 (1 h 39 min). Commit 093795a has the flow of 6a523fe (``signoff_14``); the commits between
them change records and the README only. Beside it ran ``.ci/run`` in another fresh clone of 093795a
with an empty ``HOME`` (09:10:33 to 09:26:12, 939 s, exit 0, its last step the 42 floorplan checks),
and sign-off's DRC on further draws of ``signoff_14``'s build (``runs/drc_windows_2.rst``). The make
exited 0.

Databases
---------

Every database that the stages wrote is ``signoff_14``'s, byte for byte:

================================ ================================ ======================
File                             MD5                              Against ``signoff_14``
================================ ================================ ======================
``1_synth.v``                    a2afbfb3c275871ad863de7eae602883 same
``7_place.odb``                  6af0387052804262c2f821b9b8754cb7 same
``8_cts.odb``                    a7555b8cb31fb3264903d2bea66d6c1d same
``9_global_route.odb``           a2aa442d060b5280c83b90cb177ee981 same
``10_detail_route.odb``          079f5bf624a72edaa93fec6c655e9308 same
``10_eco.odb``                   3454f5394bf0cfe66698af3c372ec82d same
``11_final.odb``                 8fe9787f1692f4aadda016fe1faf1040 same
================================ ================================ ======================

``11_final.gds`` (8156b16a) differs from ``signoff_14``'s (fc7a1b2a) in the time stamps alone: both
files have 10,979,474 records, and the only records that differ are the library's header (BGNLIB)
and 151 structure headers (BGNSTR), which carry the time of writing. Of the hand-off views, the LEF,
the netlist, the three Liberty views, the six SDC files and the chain file are ``signoff_14``'s byte
for byte; the SPEF differs in its ``*DATE`` line alone, and the GDS in its time stamps.

Sign-off
--------

``build/signoff-full`` with ``--record``::

    OPEN  mutants      1 of 2 items passed, 662 s
    SIGNOFF OPEN sru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every figure is ``signoff_14``'s: setup +27.395 ps at SS, +168.232 at TT and +236.547 at FF; hold
+8.451, +9.431 and +3.743 ps in both modes; shift setup +851.293 ps at SS; port register skew 34.2,
32.1 and 31.2 ps; clock pin slew 33.7 ps at TT; slew at most 280.5, 272.6 and 286.2 ps; static drop
1.91% (13.4 mV) on VSS and 1.75% (12.3 mV) on VDD; 71.21 mW at TT on the workload, 40.40 in the
macros and 9.54 in the clock; 56,534 placed cells in 8,242.2 um2; 398,285 um of wire; 0 DRC markers
in the judged rules; mutants 23 of 30 (18 of 20 in control). The run wrote ``runs/signoff.csv``,
which is committed with this record and is ``signoff_14``'s file.

Own checks
----------

All pass: 42 floorplan checks (utilization 46.8%, SLVT 3.9%), scan shift on 16 chains of 610 to 611
flops, the four-state run, ``long-stripes`` (7 runs), ``register-edges`` (11 reads), the alignment
network (worst 1.44 on ``net2987``), ``make hold-cells`` (3,641 cells in 309.0 um2), the clock report at
the tree (worst port register 30.7 ps at SS on the report's global route) and routed (34.2 ps at SS),
and the views check (27.395 and 3.743 ps in the views and in sign-off).

The routed signal wires are those of ``runs/signoff_14_wires.png``, drawn from the same
``11_final.odb``.

Release
-------

This build is release 1.3 (``runs/release_6.rst``). The integration note's figures were read from
its views, its views check and its sign-off run (``runs/views_3.rst``). Commit 3971f37 records the
release and adds the two studies of the views with their make target; ``.ci/run`` in a fresh clone of
3971f37 with an empty ``HOME`` ran from 11:00:47 to 11:16:27 (940 s) and exited 0, its last step the
42 floorplan checks.
