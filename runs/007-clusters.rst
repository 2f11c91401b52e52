Run 007: CLUSTERS from the counted cells
========================================

The first synthesis of the full RTL (run 002, 137,807 cells) and the placement of run 006 (159,327 cells before the clock tree) are well above the plan's estimates of 94,000 synthesized and 110,000 placed cells. The specification sets ``CLUSTERS`` within 8 to 16 to come nearest 110,000 placed cells, so the design was synthesized again with ``CLUSTERS`` = 8, from a copy of the RTL at dde9f16 with only the top's parameter changed.

.. list-table::
   :header-rows: 1

   * - unit
     - CLUSTERS = 16 (run 006)
     - CLUSTERS = 8 (run 007)
   * - ``u_matrix``
     - 21,149
     - 15,250
   * - ``u_assigner``
     - 8,194
     - 7,850
   * - ``u_sorter_front`` + ``u_sorter_back``
     - 11,597
     - 11,249
   * - ``u_builder_front`` + ``u_builder_back``
     - 31,512
     - 31,620
   * - lanes
     - 48,554
     - 49,609
   * - total
     - 137,669
     - 131,955

The saving is 5,714 cells (4.1%), far from the third of the block that the requirements expected. Each sorter ranks all 16 possible clusters of its side whatever ``CLUSTERS`` is (design review DR10), the matching bounds are formed for all 16 clusters in the builders, and the match test runs on the 16 unsorted slots beside the sort, so that only the assignment and part of the matrix shrink. No value of ``CLUSTERS`` in the range comes near 110,000 placed cells, and every value below 16 adds the overflow flag to the function. ``CLUSTERS`` therefore stays at 16.

The synthesized count (about 138,000) is within the 150,000 cells that the sign-off machine handles in one level at 130 nm. The excess over the plan is in the cluster builders (about 15,800 cells each against 5,000 planned, mostly the 16 bound units and the segmented prefix adders of each side) and in the lanes' flip-flops (2,293 a lane against 1,392 planned, because the p and s state of 16 channels alone takes 1,024). Neither was padded; the cell counts of the requirements are estimates.
