Hand-off views against the parent's clock driver
================================================

The hand-off SDC of each corner gives the ports plain delays, computed from the block's clock arrivals
with a ``BUFx4_ASAP7_75t_L`` driving every input, the clock pins included. A parent drives ``clk`` and
``reg_clk`` with a cell of its own. This run measured what that changes, on ``signoff_11``'s
``11_final.odb`` with its ``sru.spef`` and the hand-off SDC ``sru_func_CORNER.sdc`` of the views, in
one OpenSTA session a corner (OpenROAD, one thread), with the corner's LVT and SLVT Liberty and the
macros' views. The driving cell of both clock pins was changed with ``set_driving_cell -lib_cell CELL
-pin Y [get_ports {clk reg_clk}]`` and the worst slack read after each change:

=========================== ================= ================= =================
Clock pin driver            SS setup, hold    FF setup, hold    Worst hold at SS
=========================== ================= ================= =================
``BUFx4_ASAP7_75t_L`` (SDC) +28.161, +8.689   +236.041, +4.017  blend lane 1, inside
``BUFx2_ASAP7_75t_L``       +27.866, -5.574   +242.322, +3.897  ``scan_in[9]``, port
``BUFx12f_ASAP7_75t_L``     +22.125, +8.689   +231.019, +4.097  blend lane 1, inside
=========================== ================= ================= =================

The block's own paths hardly move: its worst hold is the same at SS and moves by 0.12 ps at FF between
the three drivers, since the whole tree moves with the root. The port paths move by the change of
insertion delay. Behind a ``BUFx2`` the delay at the clock pin grows from 24 to 43 ps (slew 85 ps) and
the registers are clocked about 18 ps later, so the input delay that the hand-off SDC fixed for a
``BUFx4`` misses hold by 5.6 ps at ``scan_in[9]`` (12.3 ps with the ``BUFx4``)::

    359.52  359.52 v input external delay
   1.02   13.49    1.55  361.07 v scan_in[9] (in)
  12.92   67.63   32.03  393.10 v input4040/Y (BUFx2_ASAP7_75t_L)
         107.21   26.93  420.03 v history.align.slice[4].half[0].offset0[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  12.61   84.93   43.03   43.03 ^ clk (in)
  ...
          21.05    1.53  412.54 ^ history.align.slice[4].half[0].offset0[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -5.57   slack (VIOLATED)

The stronger ``BUFx12f`` clocks the registers earlier, and the setup of the input port paths falls by
6.0 ps at SS, to +22.12 ps from ``treq_ready`` to ``history.vector.treq_register[3]``. The hand-off
SDC's numbers therefore hold for a ``BUFx4`` only. A parent with another driver times the ports from
the Liberty views, whose clock tree arcs are written without a driver, with its own driver on top
(integration note, Clocks).

Not measured: a ``set_input_transition`` on the clock pins in place of a driving cell, because
``set_drive 0`` leaves the SDC's driving cell in place (``runs/views_1.rst``), so the session kept
timing with the last driving cell.
