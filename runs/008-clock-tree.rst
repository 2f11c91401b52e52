008: clock tree on run 006's placement
======================================

The clock tree was first built on run 006's placement, to size the tree under the kit's fanout limit of 8 and to find how the SRAM clock pins can lead the registers round them (design review DR7). Leaf clusters of 8 sinks were used throughout, with the SRAM clock pins taken off ``core_clk`` before the tree.

.. list-table::
   :header-rows: 1

   * - register tree
     - levels
     - latency at slow (ns)
     - skew (ps)
     - tree buffers
   * - ``CTS_BUF_DISTANCE`` = 160 um
     - 37 to 43
     - 3.29 to 3.42
     - 129
     - 6,662
   * - no buffer distance
     - 12 to 15
     - 2.26 to 2.42
     - 156
     - 5,635
   * - no buffer distance, ``sg13g2_buf_4``, ``_8`` and ``_16``
     - 11 to 13
     - 2.10 to 2.27
     - 170
     - 5,268

The tree builder buffers long wires by itself, and a set buffer distance only added levels, so the variable stays unset and the tree uses the three larger buffers.

The register tree spends most of its latency low down: of about 5,300 tree buffers, some 20 had an arrival under 1.2 ns, and none of those lay within 400 um of a row A RAM. Hanging each RAM from the nearest tree buffer with the right arrival therefore gave leads of 0.17 to 1.13 ns, far from even:

.. code-block:: text

   lane[0].u_lane.u_history.u_macro        257    2.173    1.945    0.229
   lane[6].u_lane.u_history.u_macro        181    2.171    1.037    1.134
   u_event_buffer.reader[0].u_ram.u_macro  107    2.215    2.048    0.167

A tree of its own for the 19 SRAM clock pins, built from the clock port after the register tree (``clock_tree_synthesis -clk_nets``), reached every pin within 1.13 to 1.19 ns and kept the register tree as it was. That gave leads of 0.81 to 0.88 ns, and one ``sg13g2_buf_4`` ahead of the register tree's root brought them to 1.02 to 1.08 ns at the registers' mean. Setup and hold repair after the tree then met the flow's constraints (WNS +0.534 ns, hold +0.100 ns, 648 hold buffers).

A global route of that tree, with the reserves of 0.65 on Metal2 and 0.5 on Metal3, left 6,412 tracks over the reserved capacity, 4,373 of them on nets that repair had added, and the rest mostly on the builders, the matrix and the sorters. The next runs work on the floorplan.

Not checked: detailed routing, and the lead at the fast corner.
