A COMMIT restarted after a register-clock reset, and the register block's record of it
======================================================================================

Release 1.3's register block performed an access on the `clk` side as soon as the synchronized
request arrived, and a register-clock reset cleared `request` and `acknowledge` on the `reg_clk`
side. A write that the core had already performed then stood without `reg_ack`, the master started
it again as the interface asks, and the restart wrote a second time. A `COMMIT` queued two sets, so
that every later stripe ran with the settings of the stripe before it, and a restarted clear of
`FILL_DISCARDS` or `COMMIT_DROPS` lost the counts between the two clears.

Fix
---

The `reg_clk` side registers `reg_ack` into `answered`, which crosses to `clk` through a two-flop
synchronizer. A performed write sets `write_unanswered`, which clears only when `answered` arrives
with the request low, and while it is set an access does not write. The restart of a cut-off write
is therefore acknowledged without writing again, and a cut-off read reads again. `answered` is a
registered `reg_ack`, so that an `acknowledge` set in the cycle where the reset takes effect, which
the master never sees, is never reported either. A core reset clears `write_unanswered`, and a
restart after it writes into the registers as the reset left them. The interface states the rule
under Register handshake. The block gains three flops (`answered` and its synchronizer on
`reg_clk`, `write_unanswered` on `clk`) and one crossing entry in `signoff/sru.toml`.

Test
----

`test=commit_restart` first runs the register-clock reset run unchanged, with the stimulus and
figures of the former `test=reg_reset +seed=2` run, which it replaces among the twelve bench runs.
After a core reset it commits 24 stripes in batches of one to three with the vectors held back, and
cuts every `COMMIT`, and one staged-register read a batch, off by a register-clock reset whose
assertion point is swept from one `reg_clk` cycle before `reg_req` rises to 30 ns after it. The
master judges an access by `reg_ack` sampled at each rising edge and restarts a cut-off one once
`reg_rst_n` is high. After each `COMMIT`, `STATUS` must show exactly one more set and `COMMIT_DROPS`
must read 0, and the stripes then run through the bench's request, history and display checks. Two
of the cut-off `COMMIT` writes have a core reset before their restart.

On the present RTL (`signoff run --only lock,design,bench`, `build/sig-new`), bench passes 16 of 16
items, and the run reports::

    INFO 1 COMMITs cut off, reset in effect as reg_req is first sampled
    INFO 4 COMMITs cut off, reset between reg_req rising and its first sample
    INFO 11 COMMITs cut off, reset after reg_req was sampled
    INFO 3 COMMITs answered at the edge where the reset takes effect
    INFO 3 COMMITs answered at the first edge that samples the reset
    INFO 2 COMMITs answered before the reset
    INFO 10 cut-off COMMITs reached the vector unit before their restart, 0 after it
    INFO 2 cut-off COMMITs with a core reset before their restart, 2 of them after the vector unit took the set

With the register block of commit 7ae4067 and the same bench (a scratch clone), the first part
passes with the same figures and the sweep fails::

    FAIL  bench        15 of 16 items passed, 38 s
    ERROR at 11808803 ps, cycle 13268: STATUS 00000005 after COMMIT 1 of its batch (cut off, reset between reg_req rising and its first sample), expected 00000003
    ERROR at 12398803 ps, cycle 13931: COMMIT_DROPS after a COMMIT across a register-clock reset: register 0d read 00000001, expected 00000000
    ERROR at 14191495 ps, cycle 15946: tile request 0 of stripe 2 (block row 0, column 0): expected fffd00f80000, got fffdfff80000

Not covered
-----------

* Both resets at once, and a core reset during the register-clock reset, are not swept. The two
  core-reset trials come after `reg_rst_n` is released.
* The interface's bound for a cut-off write to take effect, before `reg_rst_n` is released, is not
  measured. The bench sees only whether the vector unit took the set before the restart.
* Cut-off writes to the staged registers and to the two WC counters are not swept. The register
  reset part puts its resets only near reads.
* The sweep runs on one seed and at the default clock periods.
