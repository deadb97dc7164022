Placement with the stripe settings selected in compare
======================================================

This run took commit 49cfe56 through ``make place`` with 6 threads, in its own build folder, in
conditions equal to those of ``place_1``. The commit moves the selection of the stripe's
``SAD_SHIFT`` and weight curve into the last compare stage and registers the current weight in blend
stage 1, after ``place_2`` showed the settings-index decode taking a third of blend stage 1.

========================== ============== ==============
Figure                     ``place_2``    ``place_3``
========================== ============== ==============
Standard cells (synthesis) 50,121         50,933
Standard-cell area         6,600 um2      6,512 um2
Placed cells               n/a            50,168
Worst setup slack          2.6 ps         11.7 ps
Blend stage 1 slack        2.6 ps         54.3 ps
Total negative slack       0              0
Worst hold slack (SS)      8.2 ps         9.6 ps
Utilization                46.8%          46.8%
Die                        352.08 x 88.02 353.16 x 88.29
========================== ============== ==============

The stage-1 blend paths now start at the registered curve, and the worst of them has 54 ps. The worst
endpoint moved to the run-ahead FIFO's count::

    Startpoint: current_input.in_stripe$_SDFF_PN0_
    Endpoint: history.fifo.count[3]$_SDFF_PN0_
         2   19.85  188.75  154.69  285.86 v _72538_/Y (OR3x1_ASAP7_75t_L)
         3   18.17  172.53  151.79  437.66 v _72539_/Y (AO21x1_ASAP7_75t_L)
                                 821.89   data arrival time
                                  11.66   slack (MET)

Two x1 gates on nets of about 20 fF take 300 ps of the path. Placement runs ``repair_design`` only, and
the timing repair after the clock tree is expected to size them up, so the RTL is left as it is.

The RTL was declared frozen at this commit (49cfe56). Later RTL changes need a reason from a report, a
review finding or a failing test. The outline follows from the measured area at 47% utilization, a
die of 353.16 x 88.29 um.

.. image:: place_3.png
   :width: 100%

Not run here: clock tree, routing and sign-off timing.
