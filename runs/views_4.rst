Release 1.4's views: clock pin drivers and port slack against sign-off
======================================================================

The two studies of ``runs/views_3.rst`` ran again on ``signoff_18``'s views and sign-off run, which
are release 1.4's: ``make driver-study`` and ``python3 scripts/port_compare.py`` in the clone of
8f9c485. The integration note takes its port and driver figures from here.

Clock pin drivers
-----------------

The views' netlist, SPEF and each corner's func SDC in OpenSTA, with each of three cells driving both
clock pins (``DRIVER corner cell check slack path``)::

    DRIVER SS BUFx4_ASAP7_75t_L setup 25.318 treq_ready -> history.vector.treq_register[30]$_DFFE_PP_/D
    DRIVER SS BUFx4_ASAP7_75t_L hold 17.306 compare.compare_luma[17]$_DFF_P_/QN -> blend.lane[1].index_luma[5]$_DFF_P_/D
    DRIVER SS BUFx2_ASAP7_75t_L setup 29.733 line_buffer.capture_parity$_DFF_P_/QN -> compare.first_column_maximum[54]$_DFF_P_/D
    DRIVER SS BUFx2_ASAP7_75t_L hold 12.198 cur_tdata[6] -> current_input.port_data[6]$_DFFE_PP_/D
    DRIVER SS BUFx12f_ASAP7_75t_L setup 11.809 treq_ready -> history.vector.treq_register[30]$_DFFE_PP_/D
    DRIVER SS BUFx12f_ASAP7_75t_L hold 17.307 compare.compare_luma[17]$_DFF_P_/QN -> blend.lane[1].index_luma[5]$_DFF_P_/D
    DRIVER TT BUFx12f_ASAP7_75t_L setup 141.870 treq_ready -> history.vector.treq_register[30]$_DFFE_PP_/D
    DRIVER FF BUFx4_ASAP7_75t_L hold 3.985 compare.compare_curve[111]$_DFF_P_/QN -> blend.curve[111]$_DFF_P_/D
    DRIVER FF BUFx2_ASAP7_75t_L hold 3.985 compare.compare_curve[111]$_DFF_P_/QN -> blend.curve[111]$_DFF_P_/D
    DRIVER FF BUFx12f_ASAP7_75t_L hold 3.985 compare.compare_curve[111]$_DFF_P_/QN -> blend.curve[111]$_DFF_P_/D

The hand-off SDC's port delays count from the registers' arrival behind a ``BUFx4``. Behind a
``BUFx2`` the registers are clocked later and hold stays met, its worst at SS moving to the input
``cur_tdata[6]`` at +12.2 ps. Behind a ``BUFx12f`` they are clocked earlier, and the setup of
``treq_ready``'s paths falls to +11.8 ps at SS. Release 1.3 missed hold by 3.0 ps on ``scan_in[9]``
behind a ``BUFx2``, which no longer happens on this layout.

Port slack against sign-off
---------------------------

Every output slack agrees with the path that sign-off lists to within 0.002 ps in both modes at every
corner, and every input setup slack to within 0.007 ps. Input hold slack agrees to within 0.01 ps
except on two inputs, where sign-off lists no path that is the input's worst hold path::

    func SS: ... input hold 311 ports, largest 36.866 ps
      beyond 0.01 ps: disp_tready hold views 74.984 sign-off 84.154
      beyond 0.01 ps: treq_ready hold views 103.505 sign-off 140.371
    func FF: ... input hold 328 ports, largest 20.780 ps
      beyond 0.01 ps: treq_ready hold views 45.331 sign-off 66.111

The views read the lower figure in each case. For 84 to 102 input figures a mode and corner, the
hold of ``cur_tdata[0]`` and other inputs among them, sign-off lists no path, and they were not
compared.
