031: release 1.2's RTL through the whole flow, with a data slew limit
======================================================================

Run 031 was the first layout of release 1.2's RTL built from synthesis, on 8 threads in 15.5 minutes. Its constraints set a data slew limit of 1.0 ns (``set_max_transition``), the repair after routing no longer took cells from an earlier sign-off, and the hold margin was 0.15 ns before and after routing. Partial blockages held the cells at 40% density in two boxes of 520 by 270 um beside the event RAMs' inner corners, where run 027's global route had most of its overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - run 027 (release 1.1)
     - run 031
   * - buffers that repair_design added after placement
     - 23,666
     - 26,425
   * - slew violations it found
     - 1,195
     - 6,204
   * - hold buffers after the clock tree
     - 686
     - 3,183
   * - utilization after the clock tree
     - 65.2%
     - 66.0%
   * - global route, tracks over the reserved share
     - 3,812
     - 3,235
   * - die above what detailed routing can fill
     - 0.3%
     - 0.9%
   * - setup after the repair after routing, flow's terms
     - +0.121 ns
     - +0.051 ns
   * - hold after that repair
     - +0.101 ns
     - +0.151 ns

The slew limit cost about 2,800 buffers at placement, and the 0.15 ns hold margin before routing about 2,500 hold buffers. Both margins after routing were met with no slew violation left, and detailed routing left no marker. The flow's setup is in its own terms, with the stage margin of 1.2 ns on the lanes, sorters and matrix, and its worst paths were the history RAMs' reads.

The blockages moved the overflow rather than removing it. The tightest place went from the corners to the blockages' east edge (1267, 1714 um) and into the matrix. The placer's log gave the cause:

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0019] Utilization:                    87.715 %
   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   Automatically adjusting to uniform density 0.8800.

The back end's fences were sized at fixed shares, 48% for the sorters and matrix and 55% for the builders and calibrator. Global placement filled them to 38 to 54%, and the room that they left to the units without a fence (pair assigner, collector, event buffer, register port, time counter) was 88% full. The strip between the event RAMs, which holds the pair assigner and the event buffer, was 95% full in run 027's routed layout. Every net into that strip crossed the fences' crowded edges. Run 032 sizes the fences so that they and the room that they leave start at one fill, and the corner blockages go. The hold margin before routing goes back to 0.1 ns, and the repair after routing alone aims at 0.15 ns.
