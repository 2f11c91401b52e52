001: trial placement and the reset bypass
=========================================

The flow was first run at full size on the RTL as the units were being written (150,476 cells at synthesis, 30,529 flip-flops), to try the floorplan, the scan swap and stitching, and the reports. Placement finished in 82 seconds on 8 threads. The worst paths all started at ``scan_mode``:

.. code-block:: text

   -0.997     27  port scan_mode -> u_assigner  (scan_mode -> u_assigner.used_q[13]$_DFFE_PP0P_)
   -0.646      3  port scan_mode -> u_builder_back
   -0.329    148  port scan_mode -> u_event_buffer
   -0.302    236  port scan_mode -> lane

They are recovery checks. ``scan_mode`` selects the bypass of the reset synchronizers, whose output drives the clear pins of every register with a reset. Its pin is on the west edge and the synchronizers sit near ``core_rst_n`` on the south edge, so the signal crossed half the die before it reached the reset tree, 3 ns of repeaters, and the tree then took 5 ns to the far registers. The same tree from the synchronizer's own flip-flop had 0.8 ns and more to spare.

A buffer tree built by place on the reset and scan enable nets, with the placer's own timing repair turned off, was tried and made things worse (WNS -1.99 ns, TNS -407 ns), since the repair that was turned off is what keeps the data paths short. It was dropped.

``scan_mode`` is set before a test starts and holds still through it, and sign-off holds it by case analysis in both of its modes. The flow's constraints therefore give its paths two periods, in the flow's mode alone.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - failing ends
   * - before
     - -0.997
     - -26.6
     - 107
   * - with own buffer trees, no repair in placement
     - -1.990
     - -406.7
     - 745
   * - ``scan_mode`` at two periods in the flow
     - -0.147
     - -0.58
     - 9

Not checked here: global routing, and the reset tree's delay after the clock tree is built.
