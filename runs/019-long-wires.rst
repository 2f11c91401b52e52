019: repeaters on long wires
============================

After placement, ``repair_design -max_wire_length 800`` now buffers every longer wire, with load and slew 12% clear of their limits, before the setup repair; the repair after routing aims at 0.2 ns of setup slack. The routed layout left -0.676 ns in the flow's terms and the repair brought it to -0.070 ns, short of its aim on the stages into the matrix. The global route left 2,233 tracks above the reserved share, and detailed routing ended with no marker.

Sign-off's slack and electrical checks on this layout passed at both corners:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 654 s
   PASS  slack        39 of 39 items passed, 656 s
   figures: period_ns=8 setup_slack_ns=0.03071 hold_slack_ns=0.087386

.. list-table::
   :header-rows: 1

   * - stages ending in
     - run 018
     - run 019
     - worst stage in run 019
   * - lanes
     - 83.6%
     - 81.8%
     - ``lane[5]`` history RAM to ``read_data_q[1]``
   * - sorters
     - 84.1%
     - 84.1%
     - ``u_builder_front.sum_q[169]`` to ``u_sorter_front.beats_q[86]``
   * - matrix
     - 86.6%
     - 85.8%
     - ``u_matrix.test_half[0].front_met_q[94]`` to ``u_matrix.sorted_q[114]``

The matrix's stage from its test results to the sorted selection still takes 6.865 ns, 65 ps over the limit. The flow read it 0.13 ns better than sign-off after its repair, and the repair could not reach its aim on the stages into the matrix, so a larger margin alone would not close it. This layout was signed off whole as run 019 (the record's figures above come from a run of the slack and electrical checks alone).
