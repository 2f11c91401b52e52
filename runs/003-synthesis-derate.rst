003: placement after the synthesis derate
=========================================

With the late derate of 1.10 in synthesis (run 002), synthesis gave 137,400 cells and 2,555,951 um², the same area within 0.2%. The outline is 3,508.8 by 2,192.4 um, and placement gave a worst setup slack of -0.051 ns at the slow corner, with the 5% derates, the uncertainty, ideal clocks, the SRAM clock lead and the scan flip-flops in. Utilization after placement is 60.9% (cells and macros over the core), and 157,465 cells stand, tie cells and port buffers included.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - failing ends
     - worst hold (ns)
   * - run 002
     - -0.974
     - -25.0
     - 171
     - 0.107
   * - run 003
     - -0.051
     - -0.10
     - 2
     - 0.103

The ten worst groups of paths, by the units at their two ends:

.. code-block:: text

   slack_ns  paths  from -> to  (worst path)
    -0.051    208  u_matrix -> u_matrix  (u_matrix.second_half_q -> u_matrix.test_half[0].rows_q[126])
     0.200     35  u_event_buffer -> u_event_buffer  (reader[0].u_ram.u_macro -> reader[0].u_ram.read_data_q[0])
     0.254    135  u_collector -> u_builder_back  (u_collector.capture_match_shift_q[0] -> u_builder_back.low_q[37])
     0.313     35  u_collector -> u_builder_front  (u_collector.capture_energy_q[103] -> u_builder_front.scan1_q[95])
     0.361     11  u_assigner -> u_assigner  (u_assigner.decide_back_q[2] -> u_assigner.fetch_q[6])
     0.388     25  u_builder_front -> u_builder_front  (u_builder_front.scan1_q[25] -> u_builder_front.scan3_q[199])
     0.472     12  u_builder_back -> u_builder_back  (u_builder_back.sum_q[20] -> u_builder_back.low_q[17])
     0.486     24  u_builder_back -> u_sorter_back  (u_builder_back.sum_q[225] -> u_sorter_back.beats_q[105])
     0.563      4  u_collector -> u_matrix  (u_collector.capture_hit_q[6] -> u_matrix.test_half[0].rows_q[42])
     0.572      6  u_builder_front -> u_sorter_front  (u_builder_front.sum_q[279] -> u_sorter_front.beats_q[43])

The worst path starts at the matrix's half select, one flip-flop that chooses the operands of every test row. Its fanout is buffered through twelve levels (2.6 ns) before the 25-bit compare. A copy of ``second_half_q`` for each group of rows in the RTL would take those levels out. The event RAM reads meet with 0.2 ns, with the 1.0 ns clock lead that the constraints model until the tree is built.

A global route of the placement, for congestion only, left 6,818 tracks over the reserved capacity on 5,434 gcell edges, all within the raw capacity. The reserves were 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and Metal2 carried 45% of what they leave. Nearly all of it lies in the back end between x = 500 and 2,000 um and y = 1,500 and 2,000 um, over the matrix and the two cluster builders, whose nets make up most of the crowded edges. The tightest gcell is at (1,411, 1,642) um, at 114% of what detailed routing can fill, and 1.9% of the die is above 100%. This is the next floorplan fix: more room for the matrix and builders, by a lower placement density there or a wider back end.

Not checked: clock tree, hold after the tree, detailed routing, and the reset tree's delay after the tree. The layout check of the floorplan targets could not read the technology LEF and did not run.
