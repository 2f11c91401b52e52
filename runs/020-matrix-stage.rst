020: the matrix's sorted-selection stage
========================================

Run 019's commit (6ce344c) was rebuilt in an empty build folder, to GDS in 13 minutes on 8 threads; the flow's figures came out as in run 019 (setup -0.070 ns in the flow's terms after the repair on the extracted wires, hold +0.107 ns, no router marker).

The project's stage figure had timed the final layout on the flow's nominal extraction, where sign-off times the slow corner at 1.12 times the extracted capacitance. On the nominal wires the worst stage read 83.3% (lane 5's history RAM read) and the check passed; timed on a copy of the extraction scaled as sign-off scales it, one endpoint of the matrix is over the limit:

.. code-block:: text

   instance          used %  used ns  slack ns  over  endpoint
   u_matrix            85.2    6.820     1.180     1  u_matrix.sorted_q[114]$_DFF_P_/D
   u_sorter_front      84.1    6.731     1.269     0  u_sorter_front.beats_q[86]$_DFF_P_/D
   lane[5]             82.9    6.634     1.366     0  lane[5].u_lane.u_history.read_data_q[1]$_DFF_P_/D
   STAGE FIGURE FAIL: worst stage uses 85.2% of the period (6.820 ns), limit 85%, 1 endpoints over

The check now always times on the scaled copy. The path starts at the front sorter's index register and spends 0.80 ns decoding the 4-bit index into the row select (``nor2b``, ``nand2``, ``inv_4`` and two fanout buffers) before the two 16-to-1 selections, whose weak ``a22oi_1`` and ``nand4_1`` cells drive the matrix's wires at slews near 1 ns:

.. code-block:: text

     6    0.115    0.317    0.642    3.254 v u_sorter_front.index_q[30]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     4    0.013    0.110    0.273    3.527 v u_matrix._22793_/Y (sg13g2_nor2b_2)
     ...
     5    0.033    0.035    0.122    4.050 v fanout238189/X (sg13g2_buf_16)
     1    0.072    0.958    0.771    4.821 ^ u_matrix._31552_/Y (sg13g2_a22oi_1)
     1    0.047    0.910    1.089    5.910 v remap293740/Y (sg13g2_nand4_1)

Two variants of the repair after routing were tried on this run's routed database, each for up to three rounds of repair, incremental routing and extraction: the flow's repair alone, and the same with the repair's high effort. Neither converged, so neither was kept:

.. list-table::
   :header-rows: 1

   * - setup in the flow's terms (ns)
     - routed
     - round 1
     - round 2
     - round 3
   * - repair as in run 019
     - -0.676
     - -0.070
     - -0.118
     - -0.029
   * - with high effort
     - -0.676
     - -0.076
     - -0.043
     - -0.041

The fix is in the RTL (run 021): each sorter also registers its order as a one-hot select of 16 bits a position, from the same ranks and at the same edge as the index, and the matrix selects its rows and columns with AND-OR on that select. The decode leaves the stage, and the latency is unchanged.
