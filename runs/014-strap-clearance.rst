014: RAM sides clear of the TopMetal1 straps
============================================

The floorplan script now moves every RAM that is not flush with the core's edge by up to 15 um, so that both of its sides keep 10 um from the TopMetal1 straps, which alternate between VDD and VSS every 30 um. The repair after routing and the stage reports now reach timing through ``write_spef`` and ``read_spef``.

Detailed routing ended with no marker in 36 s. On the extracted wires the flow's setup slack was -0.507 ns, the stages of the lanes, sorters and matrix held to their 1.55 ns margin, and the repair after routing brought it to -0.092 ns, touching the wires of 7,323 nets. What was left were the history RAMs' read stages:

.. code-block:: text

   -0.092    266  lane -> lane  (lane[5].u_lane.u_history.u_macro -> lane[5].u_lane.u_history.read_data_q[30]$_DFF_P_)
   -0.011     69  u_builder_back -> u_matrix  (u_builder_back.sum_copy_q[52]$_DFF_P_ -> u_matrix.test_half[0].front_met_q[34]$_DFF_P_)

The read stage runs from the SRAM pin's late arrival (1.147 ns) to the capture register's early one (2.025 ns), so the derates left 0.88 ns of the 1.2 ns lead that the mean arrivals showed. The lead is now counted that way, from the SRAM pin's late arrival to the early arrival of the registers round it (run 015).
