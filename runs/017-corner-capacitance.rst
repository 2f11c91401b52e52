017: corner capacitances and repair margins
===========================================

Run 016's fixes went into one run: the scan outputs' old nets renamed, the routed layout timed on copies of its SPEF file with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, the stage margin set to 1.5 ns, and the repairs before routing aimed at 0.3 ns of setup slack with load and slew 12% clear of their limits. No net named like a port is left (``scan_out_10_link`` and so on).

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow (tracks)
     - setup after routing (ns)
     - after its repair (ns)
     - hold (ns)
     - router markers
     - cell area (um²)
   * - 015
     - 2,198
     - -0.475 at nominal capacitance
     - +0.001
     - +0.088
     - 0
     - 3,257,273
   * - 017
     - 2,406
     - -0.643 at the corners' capacitance
     - +0.030
     - +0.101
     - 0
     - 3,261,725

The worst groups after the repair are the stages into the matrix and the history RAMs' reads, which carry the stage margin, so their slack at sign-off should be near 1.28 ns (84% of the period):

.. code-block:: text

    0.030     70  u_builder_back -> u_matrix  (u_builder_back.sum_copy_q[306]$_DFF_P_ -> u_matrix.test_half[0].front_met_q[44]$_DFF_P_)
    0.030    117  lane -> lane  (lane[6].u_lane.u_history.u_macro -> lane[6].u_lane.u_history.read_data_q[2]$_DFF_P_)
    0.046     55  u_matrix -> u_matrix  (u_matrix.test_half[0].front_met_q[20]$_DFF_P_ -> u_matrix.sorted_q[127]$_DFF_P_)
    0.055     18  u_assigner -> u_assigner  (u_assigner.decide_front_q[0]$_DFF_P_ -> u_assigner.fetch_q[120]$_DFF_P_)

The floorplan check passed on the placed and the routed DEF: 30,805 scan flip-flops on 20 chains (85 on chain 0 in cfg_clk, 1,616 or 1,617 on the others), no cell within 10 um of a RAM, every pin on its side, signal wires up to Metal5, and 61.5% utilization placed, 63.2% routed.
