012: room for the compare arrays and a wider corridor
=====================================================

The sorters and the matrix are arrays of 25-bit compares whose wires fill their fences, so their fences were sized to 45% of their expected area, against 55% for the builders and the calibrator. Row B now gives its corridor all the width that its edge strips leave: the RAMs of lanes 4 and 7 moved to within 20 um of the core's edges, and the corridor between lanes 5 and 6 grew from 187 to 335 um.

.. list-table::
   :header-rows: 1

   * - global route
     - overflow (tracks)
     - die above what detailed routing fills
     - tightest gcell
   * - run 011
     - 3,737
     - 0.8%
     - 113%
   * - run 012
     - 1,408
     - 0.1%
     - 104%

What was left lay round the event RAMs' south-west and south-east corners, where the sorters' fences reached the RAMs' pin rows.
