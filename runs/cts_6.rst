Clock tree stage: a buffer for registers on long trunk nets (rejected)
======================================================================

Input: the placement (``7_place.odb``) of ``make test`` at commit 2659d50 (RTL of 2274b5e), in
scratch builds. The clock tree stage ran alone on it at 6 and 8 threads: once as committed, and twice
with a changed rule for registers that the tree builder hangs on a net of buffers.

Why
---

In ``signoff_5`` one register, ``line_buffer.window_confidence[11]``, sat 16 um from the BUFx12 of a
level-one net spanning 117 um and read 63.2 ps of clock slew at TT against 60. The stage gives such a
register a BUFx4 of its own only when it is over 20 um from the driver. The ECO stage now buffers any
register clock pin over 70 ps at SS (81d5d1b); this trial tried to act in the tree stage, at the cause.

Results
-------

==================================== ====================== ========================== ===============
Rule for registers on a net of       Registers buffered     Port registers at the      Slack after
buffers                                                     tree (global routes)       repair
==================================== ====================== ========================== ===============
Over 20 um from the driver           99                     32.7 ps worst, 0 over      +19.6, +10.0 ps
(committed)                                                 44.45
Every such register                  2,257 (stopped)        n/a                        n/a
Over 20 um, or the net's pins span   217                    67.7 ps worst, 8 over      +20.0, +10.0 ps
over 60 um                                                  44.45
==================================== ====================== ========================== ===============

On this placement the committed rule leaves no register clock pin above 29.7 ps at TT by the project's
clock report at the tree. Buffering every register on a net that also feeds buffers or clock gates
touched 2,257 registers and was stopped. The span rule buffered 118 more registers than the committed
one and left 8 port registers over 44.45 ps after both balancing passes, so it was not kept. The
clock pin is left to the ECO stage's check.
