ECO stage with the SPEF read first and a 23 ps setup margin, on signoff_17's routed database
============================================================================================

The ECO stage of e48c50f reads the detailed route stage's SPEF before the SDC, so that the port
budgets' reference register is chosen on extracted wires, and repairs setup with 23 ps of margin
(``runs/signoff_17.rst``). It ran on a copy of ``signoff_17``'s build, from its
``10_detail_route.odb``, with ``make signoff THREADS=8`` in a clone of e48c50f.

Before its edits the stage now saw the input path that sign-off had found, at +16.58 ps against
+22.54 in ``signoff_17``'s ECO stage. Setup repair then cloned two gates and swapped one cell's
threshold voltage::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   16.580 | ... output_stage.hist_tdata\[24\]$_DFFE_PP_/D
    [WARNING RSZ-0075] makeBufferedNet failed for driver place3381/Y
           3* |       0 |       0 |        0 |      2 |     0 |    +0.0% |   22.542 | ... compare.compare_curve\[74\]$_DFF_P_/D
        final |       0 |       1 |        0 |      2 |     0 |    +0.0% |   24.214 | ... output_stage.hist_tdata\[24\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0049] Cloned 2 instances.

Hold repair added 8 buffers, 11 cells and 26 nets were routed again with 0 markers, and the stage's
own extraction after the route read::

    routed, after the ECO
    worst slack max -5.23
    worst slack min 3.99
    output_stage.hist_tdata[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1206.08 1211.32   -5.23 (VIOLATED)
    output_stage.hist_tdata[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1204.93 1209.61   -4.68 (VIOLATED)
    output_stage.hist_tdata[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1206.00 1207.39   -1.39 (VIOLATED)
    output_stage.hist_tdata[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1206.02 1206.04   -0.02 (VIOLATED)

The clones split the loads of ``place3381``, the buffer on the paths from ``hist_tready`` to the
history output registers. Their new nets have no parasitics in the ECO session, which reads the SPEF
and estimates nothing, so repair timed them by wire load as free. Routed and extracted, the clones'
nets made four ``hist_tdata`` paths miss at SS.

The run was stopped during its finish stage, and no sign-off ran on it. From 8f9c485 the ECO stage's
setup repair only sizes cells and swaps their threshold voltage (``-skip_gate_cloning
-skip_buffering -skip_buffer_removal``), whose nets keep their extracted wires (``signoff_18``).
