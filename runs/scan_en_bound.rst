Scan enable in the layout flow
==============================

The layout flow reads the functional constraints with ``scan_en`` left free,
so that the flow times the shift paths and builds a buffer tree for the
enable. In ``flow-1`` the enable carried the scan ports' budget, 40% of the
core period, against ``clk``. Its paths into the ``pclk`` chain then fell
under the one-period bound of the crossings, counted from the registers' mean
clock arrival, and the final report's worst path was one of them::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_apb.events_previous[7]$_DFF_P_
            (rising edge-triggered flip-flop clocked by pclk)
                          296.28  582.93 v input external delay
                                  742.33   data arrival time
                          740.70  740.70   max_delay
                                  -49.87   slack (VIOLATED)

``scan_en`` changes only between shift and capture, under the 10 ns test
clock, and holds still through each mode. The flow's constraints now bound
its paths by the 6 ns that the shift mode leaves after the port's 40%, with
no hold check. Both sign-off modes still hold ``scan_en`` by case analysis, so
sign-off never times these paths.

======== ============ ========== =========== ======================
Run      Worst setup  Total      Worst hold  Global route overflow
======== ============ ========== =========== ======================
flow-1   -49.87 ps    -20,545 ps 1.64 ps     127 tracks, 120 edges
flow-2   11.09 ps     0          3.55 ps     72 tracks, 71 edges
======== ============ ========== =========== ======================

The figures are the flow's final report at the slow corner (setup) and both
corners (hold), from one extraction. The second worst path of ``flow-1``, a
19 ps miss from ``u_acc`` to ``u_nbr``, also closed in ``flow-2``, which
started from a new netlist of the same RTL after the constraints changed.
