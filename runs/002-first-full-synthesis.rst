002: first synthesis of the full RTL
====================================

The first synthesis of the full RTL gave 137,807 cells and 30,532 flip-flops, 2,551,536 um² of standard cells. The plan expected about 94,000 cells at synthesis and 110,000 placed. The per-unit split:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um²)
   * - eight ``shaper_lane``
     - 49,096
     - 17,960
     - 1,168,207
   * - ``match_matrix``
     - 21,348
     - 514
     - 244,708
   * - ``cluster_builder``, front
     - 15,625
     - 2,106
     - 233,599
   * - ``cluster_builder``, back
     - 15,654
     - 2,105
     - 233,433
   * - ``pair_assigner``
     - 8,136
     - 2,359
     - 168,578
   * - ``window_collector``
     - 5,130
     - 2,830
     - 160,333
   * - ``cluster_sorter``, front and back
     - 11,570
     - 495
     - 156,498
   * - ``event_buffer``
     - 3,633
     - 936
     - 69,537
   * - ``reg_bridge``, ``reg_port``
     - 2,045
     - 732
     - 48,056
   * - ``calibrator``
     - 1,893
     - 293
     - 29,927
   * - other units and port buffers
     - 3,677
     - 202
     - 38,660

The cluster builders hold three times the plan's share and the matrix is as planned. The outline came out 3,506.9 by 2,192.4 um, and the rows of four history RAMs fit with 625 um to spare.

Placement gave a worst slack of -0.974 ns:

.. code-block:: text

   -0.974    106  u_builder_front -> u_sorter_front  (u_builder_front.sum_q[276] -> u_sorter_front.beats_q[91])
   -0.282    136  u_matrix -> u_matrix  (u_matrix.second_half_q -> u_matrix.test_half[1].rows_q[10])
   -0.223     47  u_builder_back -> u_builder_back  (u_builder_back.sum_q[332] -> u_builder_back.low_q[330])
   -0.223    135  u_collector -> u_builder_back  (u_collector.capture_match_shift_q[0] -> u_builder_back.low_q[27])

The worst path is the sorter's 25-bit ``key[i] >= key[j]`` compare, which synthesis had built as a ripple chain of 26 ``a221oi`` cells, since by its own estimate of the wires the clock was met with 0.27 ns to spare and it trades spare time for area. The placed wires, and two long hops inside the chain, took it 1 ns past the period. The back sorter's copy of the same compare missed by only 0.12 ns.

The fix is a late derate of 1.10 on cell delays in the synthesis script alone, 5% over the layout's, which keeps such chains short. Run 003 shows the result.
