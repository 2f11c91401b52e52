004: setup repair at placement
==============================

Runs 004 to 006 followed the RTL as the lanes and the calibrator were finished. In run 004 the front sorter's compare was back as a ripple chain, now at -0.568 ns, while the back sorter's copy met with 0.23 ns:

.. code-block:: text

   -0.568     78  u_builder_front -> u_sorter_front  (u_builder_front.sum_q[277] -> u_sorter_front.beats_q[123])
   -0.272    180  u_matrix -> u_matrix  (u_matrix.second_half_q -> u_matrix.test_half[1].rows_q[25])

The compare's first gate took 1.15 ns and the second 0.66 ns: ``sum_q`` feeds fifteen compares, and the builder's registers lie spread over a millimetre, 400 um from the sorter's median. Synthesis at high effort (run 005) made it worse, -1.273 ns, and was dropped. The flow's placement stage had only repaired slew, load and fanout, and left setup to the clock-tree step. Run 006 adds a setup repair after detailed placement, so that the tree starts from paths that meet. It sized 13,844 cells, added 418 buffers and moved the area by under 0.1%, in 9 seconds.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - utilization
   * - run 004
     - -0.568
     - -2.51
     - 0.111
     - 60.7%
   * - run 005, high synthesis effort
     - -1.273
     - -25.0
     - 0.109
     - 61%
   * - run 006, setup repair after placement
     - 0.449
     - 0
     - 0.109
     - 60.8%

Run 006 synthesized 138,620 cells (30,916 flip-flops, 2,571,903 um²), and 159,327 cells stand after placement, with tie cells and port buffers. The ten worst groups of paths after the repair:

.. code-block:: text

   slack_ns  paths  from -> to  (worst path)
     0.449     17  u_collector -> u_builder_front  (u_collector.capture_match_shift_q[0] -> u_builder_front.low_q[191])
     0.465     60  u_event_buffer -> u_event_buffer  (reader[0].u_ram.u_macro -> reader[0].u_ram.read_data_q[19])
     0.517    212  u_matrix -> u_matrix  (u_matrix.second_half_q -> u_matrix.test_half[0].rows_q[23])
     0.519     63  u_builder_front -> u_sorter_front  (u_builder_front.sum_q[77] -> u_sorter_front.beats_q[56])
     0.533     39  u_builder_front -> u_builder_front  (u_builder_front.sum_q[295] -> u_builder_front.low_q[295])
     0.564      3  u_assigner -> u_assigner  (u_assigner.fetch_q[6] -> u_assigner.divide1_q[55])
     0.566     30  u_collector -> u_builder_back  (u_collector.capture_match_a_q[1] -> u_builder_back.low_q[182])
     0.571     58  u_builder_back -> u_sorter_back  (u_builder_back.sum_q[325] -> u_sorter_back.beats_q[13])
     0.600      2  u_calibrator -> u_calibrator  (u_cal_ram.read_data_q[20] -> u_calibrator.product_high_q[24])
     0.615     12  u_builder_back -> u_builder_back  (u_builder_back.scan1_q[225] -> u_builder_back.scan3_q[399])

The repair hides rather than removes the sorter's problem. A copy of each cluster's sum registered inside the sorter, and a copy of the matrix's half select for each group of rows, would give both paths their period back without depending on repair.

A global route of run 006's placement, for congestion only, left 6,552 tracks over the reserved capacity on 5,660 gcell edges, all within the raw capacity, and 0.7% of the die above what detailed routing can fill. The tightest gcell is at (778, 1,987) um, south-east of the north-west event RAM. Two thirds of the overflow lie between x = 500 and 1,500 um and y = 1,500 and 2,000 um, over the cluster builders, sorters and matrix, and another fifth round the corridor of row B.

A clean clone at d6483bd, in which those edits are committed, rebuilt the same placement from its own files in 80 seconds, with the same worst slack of 0.449 ns.

Not checked: clock tree, hold after the tree, detailed routing, and the reset tree after the tree.
