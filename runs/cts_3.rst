Clock tree on the back-to-back floorplan
========================================

The clock tree stage (``flow/cts.tcl``) was reworked on the back-to-back placement in test runs, each
from the same placed database (commit 63a2549's floorplan, line macros still off the M4 tracks), the
first with 8 threads and the others with 4. It then ran in the clean ``make signoff`` build (8 threads,
commit 095ecab, line macros on the tracks, placement +64.0 ps), whose figures close this record.

What each change gave
---------------------

============================================ ============ ========= ============== =====================
Stage script                                 Setup at SS  Hold      Hold buffers   Clock pin slew at TT
============================================ ============ ========= ============== =====================
Gated subtrees balanced in one pass (c728bde) +9.6 ps     -32.7 ps  10,229         not measured
Scan order by leaf, hold repaired twice       +3.5 ps     +6.7 ps   6,160          134.6 ps, 238 pins
(7e146d1)                                                                          over 60 ps
Leaf buffers moved and split (ba60680)        +3.6 ps     +7.6 ps   7,634          30.3 ps
Only pure leaves moved (test)                 +1.0 ps     +7.7 ps   6,424          92.7 ps, 58 pins
Far registers buffered, split at 24 um        +5.1 ps     +5.0 ps   7,373          51.0 ps
(095ecab, clean build)
============================================ ============ ========= ============== =====================

* The first hold repair met hold at +10 ps in its own view, and legalizing its 10,229 buffers took
  FF hold to -32.7 ps, so hold is now repaired a second time on the legal placement.
* The chains were stitched by location before the tree existed. Reordered leaf by leaf within the
  segments that placement repair buffered, shift steps between clock leaves fell from 6,149 to
  1,586 in the clean build, and the hold buffers by about 4,000.
* With the tile pairs back to back, the tree builder left FIFO entry leaf buffers on the far side
  of tile pair 1, driving registers 45 um away (110 ps of slew at TT), and hung single registers on
  nets of buffers up to 93 um away. Leaf buffers more than 10 um outside their registers' box move
  to its centroid, leaves over 24 um are split with copies of their buffer at the same level, and a
  far register on a net of buffers gets a BUFx4 of its own.
* Moving every net with a register, not only pure leaves, pulled two level-1 buffers of
  ``compare.stage[2]`` after single scan-end registers and spread that subtree over 174 ps, with two
  scan-out registers 68.8 ps early. The moves therefore touch only nets that drive registers alone
  (and the tree builder's dummy loads).
* EST-0104 stopped two versions: a second balancing pass after pin moves, and a buffer inserted after
  a move. The stage now counts the steps in one pass and inserts buffers before it moves pins.

Clean build, commit 095ecab
---------------------------

The tool's lines::

    leaf buffers moved to their registers: 23
    registers far from their driver on a net of buffers: 315, each with a buffer of its own
    long leaf nets: 132 leaf buffer copies
    scan shift steps between clock leaves: 6149 before reordering, 1586 after
    [INFO RSZ-0032] Inserted 6463 hold buffers.
    [INFO RSZ-0032] Inserted 910 hold buffers.
    after repair
    worst slack max 5.06
    worst slack min 5.02
    tns max 0.00
    Design area 14812 um^2 50% utilization.

The worst setup path runs from the core reset synchronizer through the reset fanout to the
``blend.stage[1]`` clock gate enable (+5.06 ps at SS). The clock report (``make clock-report``,
placement parasitics, one corner a session)::

    clock clk at SS: 9606 registers, insertion delay 333.4 to 529.9 ps, mean 442.8 ps, skew 196.6 ps, clock pin slew up to 69.0 ps
    port registers of clk: 520, worst offset from the mean 54.3 ps (output_stage.disp_tdata[39]$_DFFE_PP_ behind free), 45 beyond 30 ps
    clock clk at TT: 9606 registers, insertion delay 254.7 to 396.5 ps, mean 336.7 ps, skew 141.8 ps, clock pin slew up to 51.0 ps
    port registers of clk: 520, worst offset from the mean 39.9 ps (output_stage.disp_tdata[39]$_DFFE_PP_ behind free), 2 beyond 30 ps
    clock clk at FF: 9606 registers, insertion delay 209.2 to 327.5 ps, mean 276.7 ps, skew 118.3 ps, clock pin slew up to 42.8 ps
    port registers of clk: 520, worst offset from the mean 32.0 ps (output_stage.disp_tdata[39]$_DFFE_PP_ behind free), 1 beyond 30 ps

Only two port registers, ``disp_tdata[39]`` and ``disp_tdata[32]``, lie more than 44.5 ps (5% of the
period) from the mean at SS; the next is 32.7 ps. Clock pin slew at TT is within the 60 ps limit.
