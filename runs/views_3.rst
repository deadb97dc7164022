Hand-off views of release 1.3: clock pin driver and sign-off's listed paths
===========================================================================

Two readings of the views of ``signoff_16`` (``runs/signoff_16.rst``, release 1.3), whose files are
``signoff_14``'s but for time stamps. Both are studies for the integration note, not checks.

Clock pin driver
----------------

``make driver-study DRIVER_VIEWS=/work/rel5/build/flow/views`` (``scripts/driver_study.tcl``) timed
the views' netlist with their SPEF and the hand-off SDC ``sru_func_CORNER.sdc``, one OpenSTA session a
corner, and read the worst setup and hold after setting each driver on both clock pins with
``set_driving_cell -lib_cell CELL -pin Y``. It repeats ``runs/views_2.rst``, which was read by hand on
release 1.2's views, as a script. ``DRIVER_VIEWS=/tmp/none`` makes it fail (a missing view, each corner
named in turn).

=========================== ================= ================= ================= ==========================
Clock pin driver            SS setup, hold    TT setup, hold    FF setup, hold    Worst hold at SS
=========================== ================= ================= ================= ==========================
``BUFx4_ASAP7_75t_L`` (SDC) +27.395, +8.451   +168.232, +9.431  +236.547, +3.743  blend lane 3, inside
``BUFx2_ASAP7_75t_L``       +27.099, -2.999   +177.905, +4.930  +242.848, +3.622  ``scan_in[9]``, port
``BUFx12f_ASAP7_75t_L``     +23.757, +8.450   +160.454, +9.431  +231.524, +3.823  blend lane 3, inside
=========================== ================= ================= ================= ==========================

Behind a ``BUFx2`` the registers are clocked later, and the input delay that the hand-off SDC fixed for
a ``BUFx4`` misses hold at ``scan_in[9]`` into
``history.align.slice[4].half[0].offset0[2]$_DFF_P_/SI``, by 3.0 ps at SS (5.6 ps on release 1.2's
views); at TT that path keeps +4.9 ps. Behind a ``BUFx12f`` the registers are clocked earlier and the
setup of the input port paths falls, to +23.76 ps at SS from ``treq_ready`` to
``history.vector.treq_register[3]$_DFFE_PP_/D``. The block's own worst hold moves by at most 0.12 ps at
FF between the three drivers, and by 0.001 ps at SS and TT behind the ``BUFx12f``; behind the ``BUFx2``
the port path lies below it at SS and TT, so it was not read there. The worst setup at SS with the ``BUFx4``
and the ``BUFx2`` is an inside path, from ``output_stage.advance`` to the enable of line 1's current
regfile read clock gate, and at TT and FF a port path from ``treq_ready`` and ``hist_tready``. The
hand-off SDC's port delays therefore hold for a ``BUFx4`` only, as on release 1.2.

Port slack against sign-off's listed paths
------------------------------------------

``python3 scripts/port_compare.py --views-check /work/rel5/build/checks/views --signoff
/work/rel5/build/signoff-full`` compared the views check's OpenSTA slack at each port with the least
slack of the paths that sign-off's timing table lists at that port, one path for each endpoint. With
``--signoff /tmp/none`` it stops with an error and exit status 1, as with any missing report:

===== ====== ================== ================== ================== ==========================
Mode  Corner Outputs, setup     Outputs, hold      Inputs, setup      Inputs, hold
===== ====== ================== ================== ================== ==========================
func  SS     198, 0.001 ps      198, 0.001 ps      351, 0.001 ps      365, 1.433 ps
func  TT     198, 0.001 ps      198, 0.001 ps      405, 0.002 ps      371, 0.850 ps
func  FF     198, 0.001 ps      198, 0.001 ps      405, 0.002 ps      374, 0.001 ps
shift SS     188, 0.001 ps      188, 0.001 ps      342, 0.003 ps      357, 1.433 ps
shift TT     188, 0.002 ps      188, 0.001 ps      396, 0.003 ps      363, 0.850 ps
shift FF     188, 0.002 ps      188, 0.001 ps      396, 0.003 ps      366, 0.001 ps
===== ====== ================== ================== ================== ==========================

Each cell gives the ports compared and the largest difference. The one input beyond 0.01 ps is the
hold of ``disp_tready``, 1.43 ps lower in the views at SS and 0.85 ps at TT, in both modes, since none
of the paths that sign-off lists from it is its worst hold path. Sign-off lists one path for each
endpoint, so an input whose paths all lose at their endpoints to other starts has no listed path: 38
to 101 input figures a mode and corner (the clock pins and the hold of inputs such as ``cur_tdata[0]``)
were timed in the views with nothing to compare. In ``shift`` the views time no path at
``scan_out[6]`` to ``scan_out[15]`` and ``scan_in[7]`` to ``scan_in[15]``, whose flops lie behind the
clock gates (integration note, Timing at the ports).

One corner a session
--------------------

Sign-off's closing notes warn that with several corners loaded a block's fast timing view gets the slow
corner's clock-to-output, which hides hold misses at the top. The flow writes each Liberty view in an
OpenROAD session of its own (``flow/views_liberty.tcl``, one run a corner). Read from ``signoff_16``'s
views, the clock-to-output arc of ``disp_tvalid`` (rise, at the smallest load of 1.44 fF) is 745.8 ps
at SS, 552.3 ps at TT and 441.5 ps at FF, and the ``clk`` pin's clock tree paths (rise, min and max)
are 230.6 and 431.9 ps at SS, 180.1 and 329.5 ps at TT and 150.5 and 274.0 ps at FF, so the fast view
has the fast delays. Only this one output and the clock pin were read.
