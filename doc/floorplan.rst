BRANDER-SEM floorplan
=====================

The block is a rectangle 1.6 times as wide as it is tall, sized for 66% utilization by its standard cells and eleven SRAMs. Data enters from the ADC array on the south edge and leaves for the readout serializer on the north edge, and the layout follows that flow in four bands: the history RAMs of lanes 0 to 3, the lanes, the history RAMs of lanes 4 to 7, and the back end with the calibration and event RAMs. ``flow/floorplan.py`` takes the outline fixed at the RTL freeze and the lane band's height fixed at release 1.0's, derives every other size below from the synthesized netlist and the kit's LEF files on each run, and writes the outline, the macro places, the placement blockages, the placement fences and the pins. Release 1.3 builds release 1.2's RTL through the whole flow from synthesis, as a new base for later changes. The figures on this page are those of run 056 in ``runs/``, release 1.3's release run from commit 5c08d56, except where another run is named. Its final DEF is that of run 054, the same files built in a second checkout. Runs 040 and 046, release 1.3's earlier release runs from commits 465350a and 583b2d7, have the same synthesized netlist, outline, macro places, fences, pins and spare grid. Run 046 placed and routed every cell inside the block again, with the flow's extraction, power grid, estimates before routing and global routing as runs 041 to 045 changed them, and run 056 again, with the power grid's via stacks thinned, keep-outs beside the event RAMs, the SRAMs' tie cells in front of their pins, a ``cfg_clk`` port buffer and no repair at global route (runs 050 to 055; Power grid, Channels and keep-outs, Routing, Clock tree). Release 1.2 was a functional ECO on release 1.1's layout (Release 1.2, below), and release 1.0's layout was that of run 022, which its release run 024 rebuilt byte for byte. Coordinates are in the core, whose origin lies at (10.08, 11.34) um in the die.

Release 1.4 (run 060) keeps this floorplan and flow with 451 flip-flops more in the lanes and the register bridge. Its figures are given where they differ in kind, and the other figures on this page are release 1.3's (run 056), measured the same way. The README's picture shows run 060's cells by unit. Units of fewer than 500 cells (the hit arbiter, sample input, time counter and register port) are also marked by squares a few pixels wide, since their cells alone would not show at its size. The picture below shows the same run's wires.

.. image:: layout_routed.png
   :width: 640

Routing of run 060 (release 1.4) by layer, as the share of each layer's tracks that signal wires take in every 10 um square, drawn from the routed DEF by ``scripts/pictures.py`` (``make pictures``). The back end is the most crowded on every layer, and the buses between the lanes and the back end cross row B in its corridor. Each layer's mean share over the lane band and over the back end is given under Routing, below.

Outline
-------

Until the RTL freeze the core area was set by the standard cells expected after placement, clock tree and repair, plus the macros, at 66% utilization:

.. code-block:: text

   placed cells = (synthesized cells + scan swap) x (1 + tree and repair)
   core area    = (placed cells + macros) / 0.66
   core width   = sqrt(1.6 x core area),   core height = core width / 1.6

The scan swap is measured: every flip-flop of the netlist is priced at the area of its scan twin (``sg13g2_dfrbpq_1`` at 49.0 um², ``sg13g2_sdfrbpq_1`` at 63.5 um²). The clock tree, the scan enable and reset trees under the kit's fanout limit of 8, and timing repair are allowed 17.5%, the middle of the 15 to 20% that the plan gives them.

.. list-table::
   :header-rows: 1

   * - quantity
     - run 056
   * - synthesized standard cells
     - 133,383 cells, 2,512,659 um²
   * - flip-flops
     - 30,994
   * - scan swap
     - 449,884 um²
   * - tree and repair, 17.5%
     - 518,445 um²
   * - expected placed cells
     - 3,480,988 um²
   * - SRAMs
     - 1,554,894 um²
   * - core, fixed at the freeze
     - 3,433.44 x 2,147.04 um, 7,371,733 um²
   * - die
     - 3,453.60 x 2,169.72 um
   * - expected utilization
     - 68.3%

The fixed core is smaller than the rule gives, so the 17.5% allowance, which still sizes the fences below, would fill it to 68.3%. The core width is snapped to the 0.48 um site and the height to the 3.78 um row. The core lies 10.08 um inside the die on the west and east and 11.34 um on the south and north, which keeps the core's corner on the site and row grid. No supply ring is drawn, so the margin only keeps pins clear of the rows.

Outline at the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

Until the RTL was frozen, the outline followed each synthesis. At the freeze it was fixed from the cell area after routing and its repair, and it is passed to the script as ``CORE_SIZE``. It was derived from run 021, the first layout of the frozen RTL (133,885 cells and 31,325 flip-flops at synthesis, a core of 3,504.96 x 2,192.40 um by the rule above). The tree and its repairs added 9.1% to the synthesized and scan-swapped area, and the repair after routing brought that to 10.7%, not 17.5%, so the fixed outline is about 4% smaller than the rule gives:

.. list-table::
   :header-rows: 1

   * - quantity
     - after clock tree and repair
     - after routing and its repair
   * - standard cells
     - 3,261,513 um²
     - 173,829 cells, 3,307,318 um²
   * - utilization in run 021's core
     - 62.7%
     - 63.3%
   * - core at 66% and 1.6:1
     - 3,417.12 x 2,135.70 um
     - 3,433.44 x 2,147.04 um
   * - die
     - 3,437.28 x 2,158.38 um, 7,418,956 um²
     - 3,453.60 x 2,169.72 um, 7,493,345 um²

The outline fixed at the freeze is the second, ``CORE_SIZE`` = 3433.44 2147.04, a die of 7,493,345 um², since the cells after routing are the ones that must fit. The rows of four history RAMs fit it (they need 2,882.28 um with the corridor). With the sorters and the matrix fenced at 45% density, the front sorter's fence was wider than its side of the back end at every 1.6:1 core narrower than 3,480 um, so for this outline the compare fences were sized to 48% until release 1.3, which sizes every fence of the back end from one fill (Placement fences).

Run 022 was the first layout in the fixed outline, run 027 was release 1.1's, and run 056 is release 1.3's. After routing, run 056's cells fill 66.8% of the core by the project's floorplan check, or 66.3% without the spare cells (run 046: 67.1 and 66.7%), and the worst stage of the lanes, sorters and matrix uses 82.4% of the period (lane 4's history RAM read into its capture register). Its global route left 7 tracks above the reserved share, against 140 in run 046 after the global route's repair, 167 in run 040, 3,812 in run 027, 1,961 in run 022 and 2,552 in run 021, with lower reserves than runs 021 to 027 had (Routing), and the repair after routing kept setup at +0.161 ns in the flow's terms (Repair after routing). Run 056 passed the whole sign-off.

Cells against the plan
~~~~~~~~~~~~~~~~~~~~~~

The plan estimated about 94,000 cells at synthesis and about 16,000 more from the clock tree, the scan-enable and reset trees, repair and hold cells, which is the requirements' estimate of about 110,000 cells as placed. Run 056 has 133,383 standard cells at synthesis and 181,065 after routing, 65% above that estimate. The design was neither padded nor cut to approach it, and at 8 clusters a side synthesis saved only 4.1% (run 007). The outline never rested on the estimate. Until the freeze it followed the measured area by the rule above, and at the freeze it was fixed from the measured area after routing.

Both counts are of standard cells. The synthesized count is every cell instance of the synthesized netlist except the 11 SRAMs, as the floorplan script and sign-off's ``synth_cells`` count it. The routed count is every instance of the final layout except the fill cells and the SRAMs, as the flow's final report (``finish__design__instance__count__stdcell``) and sign-off's ``placed_cells`` count it, so it includes the tie cells, the antenna diodes and the spare cells. The kit's cell library has no tap cell, so the layout has none. The tables below take both counts apart unit by unit and reconcile them.

.. begin unit_sizes

Generated by ``scripts/unit_sizes.py`` (``make unit_sizes``) from the synthesized netlist and the final DEF of run 056. Areas are the cells' LEF outlines.

.. list-table:: Cells against the plan's estimate
   :header-rows: 1

   * - part
     - plan (cells)
     - run 056 (cells)
   * - eight lanes
     - 46,000
     - 48,805
   * - arbiter, calibrator, collector
     - 7,000
     - 6,942
   * - cluster builders
     - 5,000
     - 24,706
   * - sorters
     - 10,000
     - 16,857
   * - matrix
     - 20,000
     - 20,347
   * - assigner, buffer, counter, register port
     - 6,000
     - 13,872
   * - sample input, reset synchronizers, between units
     -
     - 1,854
   * - synthesized
     - about 94,000
     - 133,383
   * - added after synthesis, less the cells that the flow removed
     - about 16,000
     - 47,682
   * - placed
     - about 110,000
     - 181,065 after routing

.. list-table:: Cells, flip-flops and area by unit
   :header-rows: 1

   * - unit
     - cells, synthesis
     - flip-flops
     - area (um²)
     - cells, routed
     - flip-flops
     - area (um²)
   * - lanes, all eight
     - 48,805
     - 18,344
     - 1,180,926
     - 46,481
     - 18,344
     - 1,428,245
   * - sample input
     - 128
     - 118
     - 5,891
     - 128
     - 118
     - 7,604
   * - hit arbiter
     - 9
     - 3
     - 203
     - 9
     - 3
     - 249
   * - calibrator
     - 1,913
     - 293
     - 30,075
     - 1,779
     - 293
     - 33,213
   * - time counter
     - 190
     - 48
     - 3,703
     - 181
     - 48
     - 4,313
   * - window collector
     - 5,020
     - 2,830
     - 159,381
     - 4,584
     - 2,830
     - 197,109
   * - front cluster builder
     - 12,354
     - 1,922
     - 194,183
     - 11,709
     - 1,922
     - 217,104
   * - back cluster builder
     - 12,352
     - 1,922
     - 194,264
     - 11,791
     - 1,922
     - 217,804
   * - front sorter
     - 8,396
     - 508
     - 104,038
     - 7,149
     - 508
     - 100,714
   * - back sorter
     - 8,461
     - 507
     - 104,714
     - 7,067
     - 507
     - 100,371
   * - match matrix
     - 20,347
     - 770
     - 247,446
     - 10,740
     - 770
     - 155,177
   * - pair assigner
     - 8,204
     - 2,359
     - 169,343
     - 7,628
     - 2,359
     - 198,610
   * - event buffer
     - 3,639
     - 936
     - 69,771
     - 3,238
     - 936
     - 80,050
   * - register port and bridge
     - 1,839
     - 428
     - 34,439
     - 1,693
     - 428
     - 39,320
   * - reset synchronizers
     - 6
     - 6
     - 294
     - 6
     - 6
     - 383
   * - between units (synthesis cells outside every unit)
     - 1,720
     - 0
     - 13,987
     - 546
     - 0
     - 4,133
   * - added: clock tree
     - 0
     - 0
     - 0
     - 5,101
     - 0
     - 83,847
   * - added: scan-enable tree
     - 0
     - 0
     - 0
     - 5,443
     - 0
     - 38,815
   * - added: reset trees
     - 0
     - 0
     - 0
     - 1,185
     - 0
     - 9,379
   * - added: port buffers
     - 0
     - 0
     - 0
     - 303
     - 0
     - 2,224
   * - added: fanout, slew, capacitance and wire-length repair
     - 0
     - 0
     - 0
     - 10,565
     - 0
     - 84,391
   * - added: timing repair, buffers and inverters
     - 0
     - 0
     - 0
     - 14,901
     - 0
     - 100,839
   * - added: timing repair, rebuilt logic
     - 0
     - 0
     - 0
     - 8,502
     - 0
     - 84,083
   * - added: hold buffers
     - 0
     - 0
     - 0
     - 11,871
     - 0
     - 101,748
   * - added: tie cells
     - 0
     - 0
     - 0
     - 6,696
     - 0
     - 48,597
   * - added: antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - added: unassigned
     - 0
     - 0
     - 0
     - 1,769
     - 208
     - 28,328
   * - standard cells
     - 133,383
     - 30,994
     - 2,512,659
     - 181,065
     - 31,202
     - 3,366,648
   * - not counted: fill cells
     - 0
     - 0
     - 0
     - 220,887
     - 0
     - 2,046,124
   * - not counted: tap cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - not counted: SRAM macros
     - 11
     - 0
     - 1,554,894
     - 11
     - 0
     - 1,554,894

.. list-table:: The lanes one by one
   :header-rows: 1

   * - lane
     - cells, synthesis
     - flip-flops
     - area (um²)
     - cells, routed
     - flip-flops
     - area (um²)
   * - lane 0
     - 6,132
     - 2,293
     - 147,689
     - 5,852
     - 2,293
     - 178,682
   * - lane 1
     - 6,098
     - 2,293
     - 147,565
     - 5,810
     - 2,293
     - 178,502
   * - lane 2
     - 6,102
     - 2,293
     - 147,620
     - 5,822
     - 2,293
     - 178,606
   * - lane 3
     - 6,062
     - 2,293
     - 147,353
     - 5,830
     - 2,293
     - 178,713
   * - lane 4
     - 6,115
     - 2,293
     - 147,643
     - 5,808
     - 2,293
     - 178,439
   * - lane 5
     - 6,092
     - 2,293
     - 147,716
     - 5,792
     - 2,293
     - 178,597
   * - lane 6
     - 6,109
     - 2,293
     - 147,710
     - 5,784
     - 2,293
     - 178,372
   * - lane 7
     - 6,095
     - 2,293
     - 147,630
     - 5,783
     - 2,293
     - 178,334

.. list-table:: Cell counts
   :header-rows: 1

   * - count
     - synthesis
     - after routing
   * - standard cells of the synthesized netlist
     - 133,383
     -
   * - removed by the flow: buffers and inverters
     -
     - -13,899
   * - removed by the flow: other cells, mostly logic that the timing repair rebuilt
     -
     - -4,755
   * - kept under their synthesized names
     -
     - 114,729
   * - added by the flow
     -
     - 66,336
   * - standard cells
     - 133,383
     - 181,065
   * - fill and tap cells
     - 0
     - 220,887
   * - SRAM macros
     - 11
     - 11
   * - all instances
     - 133,394
     - 401,963

.. end unit_sizes

A unit's cells after routing are those that keep its synthesized names. Every flip-flop is then a scan flip-flop and many cells are resized, so the areas grow. The flow takes out the buffers and inverters that synthesis placed and buffers the nets itself, and its timing repair rebuilds logic cones, so most units keep fewer cells under their own names than they had at synthesis. The cells that the flow adds stand on rows of their own, sorted by the names that the flow gives them, their cell type and the pins they drive. The scan-enable tree is every added buffer between the ``scan_en`` port and the scan-enable pins of the flip-flops and clock gates. The reset trees are the added buffers between each reset source (a reset port, or the gate after a reset synchronizer) and the reset pins, while the tie cells that hold the reset pins of registers without a reset count as tie cells. The clock tree holds the register trees of both clocks, the SRAM clock tree and the buffers that hold back the register tree. The 1,768 spare logic cells and flip-flops stand on the row of unassigned cells, and their 624 tie cells count with the tie cells. The cells between units are those that synthesis placed outside every unit's module, mostly buffers and inverters, half of them on the nets from the builders to the sorters and the assigner. Most of the cells added after synthesis are repair cells for fanout, slew, capacitance, wire length and timing, rather than the trees that the plan sized.

What sets the size of each large unit:

- Lanes. A lane carries the state of its 16 channels round the 16-stage loop, one channel a stage, so every bit of channel state is held once in each stage. The accumulators p and s, 32 bits each in 16-bit halves, take 4 x 16 x 16 = 1,024 flip-flops, the restart counts 16 x 7 = 112 and the trigger state of the eight strips 8 x 10 = 80. The 16 thresholds of 18 bits add 288, the seven stages that bring every hit to the FIFO exactly 20 cycles after its sample 7 x 22 = 154, and the FIFO 4 x 22 = 88. The other 547 of the lane's 2,293 flip-flops are the pipeline registers of the differences, the pole-zero product and the shift, the history RAM's capture register and the register read path. Flip-flops are three quarters of the lanes' area at synthesis and four fifths after the scan swap (run 027), so the lanes' size follows the loop depth and the state widths rather than their arithmetic.
- Cluster builders. Each builder forms all 16 possible clusters of its side at the full 25-bit width, whatever ``CLUSTERS`` is: 16 pair sums, then a segmented prefix sum over the 16 strip pairs in four levels, registered after the first, the third and the last (3 x 16 x 25 = 1,200 flip-flops). Beside it stand the sum copy for the matrix (400 flip-flops) and eight bound units, each a 25-bit shift by S, two subtractions and a clamp, with their 8 x 25-bit results (200). The plan allowed 5,000 cells for both builders, and their adders and wide registers make up about half of the block's excess over the plan at synthesis.
- Sorters. Each sorter compares every pair of its 16 slots on 26-bit keys (presence and the 25-bit sum), 120 compares split into 13-bit halves so that no carry chain runs through 26 bits (run 002). Sixteen ranks then each count 15 results, and the order is registered twice, as a 4-bit index and a 16-bit one-hot select (64 and 256 flip-flops). The compare array does not shrink with ``CLUSTERS``, which is why 8 clusters a side saved little (run 007).
- Match matrix. The matrix compares each side's eight bounds with all 16 sums of the other side in each of two cycles, 256 comparisons of 25 bits a cycle on one set of comparators, and registers the results of both cycles (512 flip-flops). It then ANDs the two results of each pair and puts the 16 x 16 results into sorted order with two levels of AND-OR selection by the sorters' one-hot selects, 16 terms for each of 256 outputs in each level. After routing it keeps only about half of its synthesized cells under its own names, because the flow took out its buffers and the timing repair rebuilt much of its AND-OR logic, which the table counts on the row of rebuilt logic.
- Pair assigner. The assigner holds the whole window for the 16 decision cycles: both sides' sums (2 x 400 flip-flops), upper-strip energies (2 x 320), lowest strips (2 x 80) and sorted indices (2 x 64), 1,728 of its 2,359 flip-flops. Most of the rest belong to the fraction pipeline, which divides the upper-strip energy of both clusters by their 25-bit sums, two quotient bits a stage.
- Window collector. The collector holds the strip table, 64 strips of 20-bit energy, and captures it whole at every close so that the next window can start at once, which takes 2 x 64 x 20 = 2,560 of its 2,830 flip-flops. Flip-flops are nine tenths of its area after routing (run 027).

History RAM rows (DR5)
~~~~~~~~~~~~~~~~~~~~~~

A row of four history RAMs is 4 x 685.49 = 2,741.96 um wide. Row B also needs a corridor of at least 100 um for the hit and configuration buses between lanes 5 and 6, so the rows of four fit only if

.. code-block:: text

   core width >= 4 x 685.49 + 100 + 2 x 20.16 = 2,882.3 um

where 20.16 um is the least gap kept at the row's ends. The script stops if the core is narrower, and the rows must then be planned three to a row. At 3,433.44 um the core passes with 551 um to spare.

Row A gives each lane pair its own column, a quarter of the core wide (858.4 um), with the RAM centred in it, which leaves channels of 172.9 um for the south pins. Row B keeps the same two outer channels and gives its corridor all the width that its end strips leave, 305.4 um, because every bus between the lane band and the back end crosses row B there (run 012). Where the columns would leave less than 100 um, the script packs each pair of row B against its own edge.

Bands
-----

.. list-table::
   :header-rows: 1

   * - band
     - core y (um)
     - height (um)
     - content
   * - row A
     - 0 to 219.77
     - 219.77
     - ``history_ram`` of lanes 0 to 3, MX, pins facing north; the south pins in the channels between them
   * - lane band
     - 219.77 to 971.99
     - 752.2
     - lanes i and i+4 in column i, between their own RAMs; sample input at the south channels, hit arbiter and register bridge at the corridor
   * - row B
     - 971.99 to 1,191.76
     - 219.77
     - ``history_ram`` of lanes 4 to 7, R0, pins facing south; the corridor between lanes 5 and 6
   * - back end
     - 1,191.76 to 2,147.04
     - 955.3
     - ``cal_ram`` and calibrator at the corridor's mouth, builders and sorters (front west, back east), matrix at the centre, collector and assigner round them; the two ``event_ram`` in the north-west and north-east corners, R0, pins facing south

The lane band and the back end share the height left by the two RAM rows in proportion to their cell area, after the back end's RAMs and halos are taken off its share, so that both bands start at the same density. The lane band holds the lanes, ``sample_input`` and ``hit_arbiter``, 1,187,020 um² at synthesis in run 056, and the back end the other 1,325,639 um².

Since release 1.1 the lane band is no longer derived on each run. Like the outline, it is fixed at release 1.0's height, 752.22 um (``LANE_BAND`` in the flow settings), which keeps row B and the calibration RAM where they were. Release 1.1's register bridge, which the rule counts in the back end's share, has 336 fewer flip-flops, so the rule would give 756.00 um, one row more. The back end would then be one row shorter, and the back sorter's fence would come out 3.84 um wider than its side of the back end, where the script stops.

Lane band (DR6)
~~~~~~~~~~~~~~~

The lanes hold 18,344 flip-flops and the sample input 118 (run 056). As scan flip-flops of 63.5 um² they alone take 1.17 mm², 45% of the band's 2.58 mm². With the band's other cells, their scan swap and the 17.5% allowance the lane band is expected at 69% after repair. The plan's band of about 680 um would have been over 75% full, so the band is 752.22 um tall, the height that release 1.0's measured areas gave.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - core x (um)
     - core y (um)
   * - ``lane[i].u_lane.u_history.u_macro``, i = 0 to 3
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 685.49 x 219.77 um
     - MX
     - 94.56, 939.84, 1,804.80, 2,649.60
     - 0
   * - ``lane[i].u_lane.u_history.u_macro``, i = 4 to 7
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - 9.60, 878.40, 1,869.12, 2,734.56
     - 971.46
   * - ``u_calibrator.u_cal_ram.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um
     - R0
     - 1,508.16
     - 1,311.66
   * - ``u_event_buffer.reader[0].u_ram.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - R0
     - 0
     - 1,954.26
   * - ``u_event_buffer.reader[1].u_ram.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 2,648.64
     - 1,954.26

The macros' signal pins all lie on their bottom edge on Metal2, so they are placed R0 or MX only, with the pins facing the logic that they serve. The script reads every macro's size and pin row from its LEF file and refuses a macro whose signal pins are not on the bottom edge. The calibration RAM stands 120 um above row B, over the corridor, which leaves room at the corridor's mouth for the calibrator's capture registers and multiplier. Its pin row faces row B, so its own wires meet the buses that leave the corridor there. With a gap of 80 um, the global route of run 032 had its worst spot below the RAM, 85 tracks over the reserves in one 50 um square on the layers along the rows. With 120 um that spot had no overflow at all (run 033), while the rest of the overflow moved from run to run elsewhere in the back end. The event RAMs are flush with the north edge and the west and east edges. The places in the table include the moves of up to 15 um that keep the RAMs' sides clear of the TopMetal1 straps (see the power grid).

Channels and keep-outs
----------------------

Every SRAM has a hard placement blockage 10 um wide all round, so no cell stands within 10 um of a macro. The space between neighbouring RAMs of a row, and between the outer RAMs and the core's edge, carries routing and the pins' wires, and gets a soft blockage: global placement keeps cells out of it, while buffers and repair cells may still be legalized there. In front of every RAM's pin row, beyond its halo, a strip 30 um deep has a partial blockage that holds cells to 50% density, which keeps room for the wires into the pins. The macros block Metal1 to Metal4, so only Metal5 crosses them.

Beside each event RAM's inner side, beyond the halo, a hard blockage 30 um wide runs over the RAM's height (``CORNER_CLEAR``). The placer had packed the pair assigner's capture registers of the sorted lists against that side, between 2,570 and 2,632 um at the east RAM, so that every bit from the part of the sorter under the RAM turned north in the dozen gcell columns between the registers and the RAM, and global routing overflowed there. With the keep-out the registers stand 834 um and beyond at the west RAM, and the lists turn north over more columns (runs 053 and 054). 45 and 60 um moved the overflow elsewhere rather than removing more of it. The fences are sized without these two strips (Placement fences), which take 12,080 um² from the room of the units without a fence. After detailed placement the tie cells of the SRAMs' constant pins are moved in front of their pins, one row beyond the halo (``flow/sram_ties.tcl``, 2,604 cells in run 056), since the legalizer had put those of the pins at a RAM's end beside the RAM, from where their wires turned round its corner.

No other blockage is drawn. Partial blockages that held the cells to 40% in two boxes of 520 by 270 um at the event RAMs' inner corners moved the overflow of global routing to their edges and into the matrix rather than removing it (run 031), and with the spare groups in place they put 92 fixed spare cells under a blockage, where detailed placement refused them (run 036). The spare groups keep out of every SRAM's halo and pin strip (Spare groups, below).

Placement fences
----------------

Global placement alone has each unit of the plan held in a fence. The placer keeps a fence's cells inside it and all other cells outside, and it adds no buffers while the fences stand (``GPL_KEEP_OVERFLOW`` = 0), since a new buffer belongs to no fence. After global placement the fences are removed and the ports get their buffers, so that repair, the clock tree and legalization are free to place every cell anywhere.

A fence is sized from its units' expected area after repair, their synthesized area with the scan swap and the 17.5% allowance (Outline). The lane band's fence is the band itself. In the back end the fences and the room that they leave to the units without a fence start at one fill, ``back_fill``, with the compare arrays of the sorters and the matrix at 0.70 of it, because those arrays fill their fences with their own wires (run 012):

.. code-block:: text

   free area = back end - its RAMs with their halos - calibrator's fence
   back_fill = (sum of expected areas, the sorters' and the matrix's / 0.70) / free area
   fence     = expected area / back_fill,   sorters and matrix: expected area / (0.70 x back_fill)

The sum takes every unit of the back end except the calibrator, whose fence is set by its RAM: it reaches 60 um round the RAM and down to the back end's lower edge. The matrix takes a centre column from the calibrator's fence up to the event RAMs, at least as wide as the calibrator's. The builders take the full width of their sides above row B, and the sorters stand on the builders against the centre column.

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - core box (um)
     - expected fill
   * - lane band
     - the eight lanes, ``u_sample_input``, ``u_arbiter``, ``u_reg_bridge``
     - 0, 219.77 to 3,433.44, 971.99
     - 69.3%
   * - calibrator
     - ``u_calibrator``, round its RAM at the corridor's mouth
     - 1,448.16, 1,190.70 to 1,984.80, 1,489.32
     - 41.6%
   * - matrix
     - ``u_matrix``, the back end's centre column
     - 1,041.60, 1,489.32 to 2,391.84, 1,954.26
     - 48.4%
   * - front builder
     - ``u_builder_front``
     - 0, 1,190.70 to 1,041.60, 1,553.58
     - 70.8%
   * - front sorter
     - ``u_sorter_front``
     - 218.88, 1,553.58 to 1,041.60, 1,882.44
     - 48.4%
   * - back builder
     - ``u_builder_back``
     - 2,391.84, 1,190.70 to 3,433.44, 1,553.58
     - 70.8%
   * - back sorter
     - ``u_sorter_back``
     - 2,391.84, 1,553.58 to 3,219.36, 1,882.44
     - 48.4%

In run 056 ``back_fill`` is 0.691 (``floorplan.json``), so the sorters and the matrix are sized to 0.484. The builders come out at 0.708 because the halos of row B's RAMs reach into their boxes.

Until release 1.2 the fences were sized at fixed shares, 48% for the sorters and the matrix and 55% for the builders and the calibrator. In run 031, the first build of release 1.2's RTL from synthesis, global placement filled those fences to 38 to 54%, and the room that they left to the units without a fence was 88% full, far above the placer's target of 0.65:

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0019] Utilization:                    87.715 %
   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   Automatically adjusting to uniform density 0.8800.

Every net into the strip between the event RAMs, which holds the pair assigner and the event buffer, then crossed the fences' crowded edges. With one fill and the compare arrays at 0.75 of it, that room fell to 64% and the placer kept its target, and the global route's overflow halved, from 3,235 to 1,650 tracks over the reserves (run 032). At 0.70 it came to 1,507 (run 033), and a build of run 038's layout with 0.75 ended with 253 tracks against 167. Against release 1.1 the builders' fences end 72 um lower, the sorters' are about 240 um narrower and 72 um taller, and the matrix's is 94 um wider.

The sorters stop 70 um short of the event RAMs, which leaves a band for the event buffer's wires into the RAMs' pins (run 013). A band of 130 um made the sorters shorter and wider and the overflow worse (run 034). The collector, the assigner, the event buffer, the time counter and the register port have no fence and take the rest of the back end: the room at the west and east ends of the sorters, the band above them and the strip between the event RAMs. A fence that held the assigner, the event buffer, the register port and the time counter in the whole band above the sorters doubled the overflow (run 037). The lane band's fence keeps the lanes of row B out of the back end and the back end's units out of the lane band, which had put several hundred needless nets across row B (run 010).

Slot check placement
~~~~~~~~~~~~~~~~~~~~

The slot check's flag ``u_sample_input.slip_q`` compares ``sample_slot`` with the slot taken at the edge before, so its path starts at the slot pins. Placed for its loads, it stood about 670 um from the pins in release 1.2 and lengthened the sample bus's port paths. After global placement and the scan stitching, ``flow/slot_check.tcl`` finds the flag's fan-in cone within ``sample_input`` up to its registers and moves it with the slot registers ``slot_q``, 19 cells in run 056, to (1,688, 11) um in the die, the lowest row under the ``sample_slot`` pins, before legalization. In run 056 the flag stands at (1,692.0, 34.0) um in the die.

Spare groups
------------

The block carries spare cells for later changes in the metal layers alone (specification, Spare cells). After global placement and the slot check's move, ``flow/spares.tcl`` places 104 groups on a grid of 13 columns by 8 rows over the core, at a pitch of 264.1 by 268.4 um, each centred on its grid point. A group is 17 spare cells and 6 ``sg13g2_tielo`` cells in two abutted rows, its cells fixed and marked so that repair and legalization leave them and their nets as placed. The 208 spare flip-flops belong to no scan chain and no clock tree.

A group may not overlap an SRAM, its halo, a hard blockage or the pin strip in front of an SRAM. Where its grid point falls on one, the group goes to the nearest place at which it touches that keep-out's edge or the core's. Soft blockages and the other partial ones do not count, since the port buffers in the channels of row A need spares within reach too. Thirty groups moved in run 056, by the figures of the flow's placement log:

.. list-table::
   :header-rows: 1

   * - grid row
     - core y of the grid points (um)
     - groups moved
     - by (um)
     - off
   * - ``r00``
     - 134.2
     - 12, all but the one in row A's middle channel
     - 12.5 to 128.5
     - the history RAMs of row A
   * - ``r03``
     - 939.3
     - 12, all but the one in row B's corridor
     - 15.1
     - the pin strips of row B
   * - ``r07``
     - 2,012.9
     - 6, columns 0 to 2 and 10 to 12
     - 105.8
     - the event RAMs

.. list-table::
   :header-rows: 1

   * - figure
     - spare check
   * - groups
     - 104 of 104
   * - spare cells, tie cells included
     - 2,392
   * - area
     - 32,833 um², 0.98% of the 3,366,648 um² of standard cells
   * - largest move off a grid point, group centre
     - 130.5 um (``c02_r00``)
   * - worst distance from a standard cell to a spare
     - 176.9 um (``output258357``)
   * - standard cells farther than 200 um from a spare
     - 0

The figures come from ``make spare_check`` (``scripts/check_spares.py``) on run 056's routed DEF. The check reads the routed DEF against ``flow/spares.json``. It fails unless every group is there in full, every spare input is on a tie net, no spare output has a load, no spare is on a clock or scan net, and every standard cell lies within 200 um of a spare. It fails on release 1.2's routed DEF, which has none of the groups. The spares and the slot check's move added about 200 tracks to the global route's overflow (run 034). The spare list for a metal-only change is a hand-off view (integration notes, Spare list).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - place
   * - south
     - ``sample_data`` of lanes 0, 4, 1 and 5
     - Metal2
     - channel between the RAMs of lanes 0 and 1
   * - south
     - ``sample_slot``, ``time_sync``, ``core_clk``, ``core_rst_n``
     - Metal2
     - channel between the RAMs of lanes 1 and 2
   * - south
     - ``sample_data`` of lanes 2, 6, 3 and 7
     - Metal2
     - channel between the RAMs of lanes 2 and 3
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - Metal2
     - west half of the gap between the event RAMs
   * - north
     - ``event_data``, ``event_valid``, ``event_ready``
     - Metal2
     - east half of the same gap
   * - west
     - ``scan_in``, ``scan_out`` of chains 1 to 19 in order from the south
     - Metal3
     - lane band, then back end, clear of the RAMs flush with the west edge
   * - west
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``scan_mode``
     - Metal3
     - top of the back end, below the north-west event RAM

Each group is spread evenly over its stretch of edge, 5 um clear of the RAMs beside it, on a pitch of at least one routing track (0.48 um). The 56 sample pins of a channel stand about 2.7 um apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - Metal1
     - rails along the cell rows
     - 0.44, row
   * - Metal5
     - straps over each SRAM, across its Metal4 supply pins
     - 2.0, 15.12
   * - TopMetal1
     - upright straps over the whole core, the block's supply pins
     - 4.0, 60.0
   * - TopMetal2
     - none, it belongs to the chip
     -

The rails join the TopMetal1 straps by via stacks of two cuts across, and the Metal5 straps join the SRAMs' Metal4 pins below and the TopMetal1 straps above. Until run 042 each stack was as wide as the 4 um strap, ten cuts across, and its metal on Metal2 and Metal4, the vertical layers, took 8 of the 15 tracks of the gcell column under the strap at every rail, so that those tracks were lost along every strap, two of which cross each event RAM's inner corner. Two cuts across gave global routing 13.0% more tracks on Metal2 and 12.8% more on Metal4 and took its overflow after repair from 277 to 99 tracks (runs 041 and 042). Even two cuts across, a stack's pads take two or three tracks of every layer that it crosses, and with a stack at every rail of its net, every 7.56 um, every horizontal edge over the reserves in run 046's global route lay under a strap. The power grid's script therefore keeps one stack in four (``flow/post_pdn.tcl``, ``PDN_STACK_STRIDE``): along each rail it keeps the stack at every fourth strap of the rail's net, the rails taking turns, so that each strap joins one rail of its net in four, every 30.24 um, and a rail that would keep none keeps its first. Of 12,686 stacks on VDD and 12,743 on VSS, 3,252 and 3,268 remain. Global routing gained 4.4% of its tracks on Metal2, 3.5% on Metal4 and 3.7% on Metal5, and the matrix's overflow went (runs 050 and 051). The straps and the abstract are unchanged. With two cuts across the static drop at sign-off rose from 0.052% to 0.176% on VDD and from 0.044% to 0.186% on VSS (runs 040 and 046), and with one stack in four it is 0.727% and 0.705% (run 056), at the rails' ends beyond the outermost straps, against the 3% allowed on each rail. An SRAM's ``VDD!`` pins cover only the 47 um of the macro next to its pin row and ``VDDARRAY!`` the rest, both on the VDD net, so the Metal5 pitch of 15.12 um puts at least two VDD straps across each. The TopMetal1 straps of VDD and VSS alternate every 30 um. Where one runs within a few microns of a RAM's side, its vias to the RAM's Metal5 straps break the TopVia1 cut rules, which the router cannot mend (run 013), so the floorplan script moves every RAM that is not flush with the core's edge by up to 15 um until both of its sides keep 10 um from every strap. The static drop within 3% on each rail is checked at sign-off.

Routing
-------

Signals use Metal1 to Metal5, Metal1 for the cells' own pins and the global router Metal2 to Metal5. Every routing layer has tracks at 0.48 um across and 0.42 um along the rows, on the cells' grid. The placer's congestion estimate reserves 0.3 of every layer. For global routing the reserve is 0.40 on Metal2, 0.30 on Metal3, 0.10 on Metal4 and 0.15 on Metal5.

Until release 1.2 the reserves were 0.55, 0.40, 0.15 and 0.15. They were set in runs 010 and 013 to keep a slower detailed router off a crowded Metal2 and Metal3. The detailed router of this flow finishes in under a minute with no marker, and it had cleared run 027's 3,812 tracks of overflow as well. Run 035 took the placed and clock-tree layout of run 034 through global routing alone with lower reserves, and the overflow fell from 2,168 tracks at the old reserves to 110 at 0.40, 0.30 and 0.10. More rounds of rip-up changed nothing, since the router stops once a round gains nothing. The global route of run 040, like those of runs 038 and 039, ended with 167 tracks over the reserves (64 on Metal2, 24 on Metal3, 56 on Metal4 and 23 on Metal5), all at the event RAMs' inner corners, with 1.0% of the die above what detailed routing can fill. Detailed routing left no marker.

Run 040's 167 tracks stood where the sorted lists enter the pair assigner. The assigner takes a snapshot of both sorted lists, 400 bits of sums and 320 of upper energies a side besides the strips and indices, and its registers and their 16-way selects stand in the strip between the event RAMs. The nets from each sorter turn north at the RAM's corner, where the RAMs block Metal2 to Metal4, and 101 bits of ``front_sum_q`` alone crossed the west corner's worst bins in run 035. In run 041 the overflowing gcell edges there had a vertical capacity of 5 to 15 tracks against 22 elsewhere: the power grid's via stacks under the TopMetal1 straps had taken 8 of every 15 vertical tracks in the columns under the straps (Power grid). With the stacks two cuts across the corners kept about 20 tracks of overflow (run 042).

Since run 044 the flow builds with estimates before routing that foretell the extraction (Margins). The repairs before routing then mend the builders' stages into the matrix, whose buses enter the matrix along the rows from west and east, and with timing the global router gave those nets the straight route and piled them up at the matrix's edges (139 tracks at the first route). Since run 045 it routes without timing (``-critical_nets_percentage 0``, ``GLOBAL_ROUTE_ARGS``), since the repair after routing works on the routed wires' extraction in any case. Run 046's global route ended with 89 tracks over the reserves at the first route and with 140 after the global route's repair, which added about 3,600 cells for what the repair after routing does in any case, so the flow now skips it (``SKIP_INCREMENTAL_REPAIR``, run 049).

Every horizontal edge over the reserves in run 046 lay under a TopMetal1 strap, where the power grid's via stacks stood at every rail of the strap's net. With one stack in four (Power grid) the matrix had none left (run 051), and with the keep-outs beside the event RAMs' inner sides and the SRAMs' tie cells in front of their pins (Channels and keep-outs) run 056's global route ends with 7 tracks over the reserves on 7 gcell edges, one track each (2 on Metal2, 2 on Metal3, 2 on Metal4 and 1 on Metal5), at five places. Two are the upright edges into the gcells that each event RAM's inner side cuts, which keep 4.64 um (west RAM) and 1.92 um (east RAM) of their upright tracks, two lie under the east RAM's corner on the layers along the rows, and one in the calibrator's column. 2.2% of the die is above what detailed routing can fill (run 046: 1.2%), and detailed routing left no marker. The rest is open (runs 050 to 055 and 057): closing the two cut gcells to Metal2 and Metal4 moved their wires to the next edges, a keep-out of 45 or 60 um moved the overflow into the matrix, by one track an edge, and so did moving the east event RAM 1.92 um west onto a gcell edge (run 057). Run 060, with the new cells of release 1.4, ends with 26 tracks on 25 gcell edges, one or two on each edge of a column at x 1,930 to 1,951 um from y 1,433 to 1,735 um in the match matrix and the rest at the event RAMs' inner corners, with 3.9% of the die above what detailed routing can fill. No run has tried to remove them.

.. list-table::
   :header-rows: 1

   * - share of tracks used
     - run 029, lane band
     - run 029, back end
     - run 056, lane band
     - run 056, back end
     - run 060, lane band
     - run 060, back end
   * - Metal2
     - 17.1%
     - 24.3%
     - 18.6%
     - 22.1%
     - 19.1%
     - 23.3%
   * - Metal3
     - 18.6%
     - 40.2%
     - 21.6%
     - 38.1%
     - 21.6%
     - 40.2%
   * - Metal4
     - 13.7%
     - 32.3%
     - 10.7%
     - 32.4%
     - 11.3%
     - 35.8%
   * - Metal5
     - 13.1%
     - 37.2%
     - 13.0%
     - 37.7%
     - 12.8%
     - 40.9%

The back end holds the same wires as in release 1.2, so its mean use changed little, and what changed is where its cells stand. Over the whole die Metal2 to Metal5 carry 16.5, 24.4, 18.9 and 21.3% of their tracks. In row B's corridor, which every bus between the lane band and the back end crosses, Metal4 carries 51.7% and Metal2 20.4%, while Metal3 and Metal5, which run along the rows, carry 4.5 and 3.8%. The shares are those of the routed pictures of run 056 (``make pictures``). Run 029's are release 1.2's, whose routing is release 1.1's (run 027) with the ECO's few wires.

Antennas are repaired after global routing and again after detailed routing. The rows are filled with ``sg13g2_fill_1`` to ``_8``, without decap cells, whose Metal1 breaks the spacing rule next to the rails.

Scan
----

After the floorplan every plain flip-flop is replaced by its scan twin with its scan enable on ``scan_en``. This is done before the power grid is built. After global placement the flip-flops are stitched by place into 20 chains: chain 0 holds the 85 flip-flops clocked by ``cfg_clk``, and chains 1 to 19 split the ``core_clk`` flip-flops into bands of equal count from south to north, each running east along the lower half of its band and back west along the upper half, so that both ends lie by its pins. No chain ends on the first stage of a synchronizer. The spare flip-flops are placed after the stitching and join no chain. ``scan_en`` and the resets get buffer trees from the placement repair, under the fanout limit of 8.

Clock tree
----------

The ``core_clk`` register tree is built with leaf clusters of at most 8 sinks, the kit's fanout limit, from ``sg13g2_buf_4``, ``_8`` and ``_16``. No buffer distance is set, since the tree builder buffers long wires itself and a set distance only added levels (run 008). Clock gates are balanced with the rest of the tree. The table gives run 056's trees as the tree builder reported them, on the placement's estimated wires.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - buffers
     - levels
     - latency at slow (ns)
   * - ``core_clk`` registers
     - 30,909
     - 5,071
     - 10 to 13
     - 1.99 to 2.12
   * - ``cfg_clk`` registers
     - 85
     - 19
     - 3
     - 0.70 to 0.71
   * - SRAM clock pins
     - 19
     - 9
     - 3
     - 0.76 to 0.78

``cfg_clk`` then gets an ``sg13g2_buf_8`` between its pin and the tree's root, legalized 52 um from the pin and fixed. With the root 134 um from the pin, the timing model's lumped pin load read a driver at the top up to 5.5 ps off flat timing at the ``cfg_clk`` outputs, over the 5 ps that the views' read-back allows (run 054). After the tree the clocks are propagated and the constraints are read again, so that the port budgets count from the registers' mean arrival, and setup and hold are repaired with a hold margin of 0.1 ns, which the SRAMs' inputs need.

SRAM clock lead (DR7)
~~~~~~~~~~~~~~~~~~~~~

A history RAM read takes about 7.3 ns to its capture register with the derate and setup, and the RAMs' inputs need 1.03 ns of hold at the slow corner. Every SRAM clock pin therefore gets its clock at least 1.0 ns ahead of the registers round it, never less than 0.83 ns. Until the tree is built, the flow's constraints give the SRAM clock pins an ideal latency of -1.0 ns, so that placement and repair see the lead. The clock-tree step builds it as follows:

1. Before the tree is built, the 19 SRAM clock pins (``A_CLK`` and ``B_CLK`` of the history RAMs, ``A_CLK`` of the others) are taken off ``core_clk``, and the register tree is built without them.
2. A buffer at the clock port drives a net of their own, on which a tree of its own is built. That tree shares only the clock port with the register tree. Hanging the RAMs from the register tree instead gave leads from 0.17 to 1.13 ns, since that tree spends its latency low down (run 008).
3. The lead of each SRAM is its pin's late arrival less the mean early arrival of the registers within 200 um, at the slow corner, because the derates act on both trees' whole lengths. Until every lead is at least 1.0 ns, an ``sg13g2_buf_4`` is put ahead of the register tree's root.

In run 056 one buffer held back the register tree, and the leads came to 1.066 ns (lane 4's RAM) to 1.106 ns (lane 0's RAM) on the placement's estimated wires (run 046: one buffer, 1.005 to 1.072 ns). The read stages take the lead, and the RAMs' inputs give it up from a setup slack of several nanoseconds.

Stage margin
~~~~~~~~~~~~

No register-to-register stage that ends in a lane, a sorter or the matrix may use more than 85% of the period after routing, which is a setup slack of at least 1.2 ns at the slow corner beside the 0.25 ns uncertainty. The flow's own constraints give those registers' clock pins (and the history RAMs') a setup uncertainty of 1.5 ns, 0.05 ns more for what the flow's extraction still reads short of sign-off's, so that every repair aims at the stage limit there and at the period elsewhere. Sign-off's modes leave the margin out.

Margins
~~~~~~~

Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast corner at 0.88 times it, since the kit's extraction rules are nominal only. On the matrix's longest stage that made 0.45 ns of difference to the flow's nominal timing (run 016). Once the layout is routed, the flow therefore writes a copy of the extracted SPEF file for each corner with the capacitance scaled the same way, and times on those.

The flow's extraction counts each via at the technology LEF's resistance, 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2, as sign-off's does (``flow/layer_rc.tcl``). The platform's per-layer file, which every stage sources, sets a tenth of that and writes it into the database, and until run 041 the flow's extraction had a quarter of sign-off's wire resistance summed over the nets: run 040's worst setup path read 0.21 ns better in the flow than at sign-off. Both extractions now give each net's resistance within 0.5%, and the total capacitance within a few per cent, with more of it to ground at sign-off; on the pair assigner's longest path that still left the flow 0.07 ns better than sign-off in run 043 (runs 041 to 045).

The estimates before routing foretell the extraction from the kit's rules file (``tools/estimates.tcl``, sourced by ``flow/layer_rc.tcl`` in every stage). Without them the estimates went by the platform's per-layer values, and at global route the pair assigner's fetch and the builders' stages into the matrix read over 0.5 ns better than on the routed wires, so that the repairs before routing left them alone and the routed layout missed setup by 0.757 ns in the flow's terms (run 043); with them it met by +0.122 ns before any repair after routing (run 044). The repairs before routing still aim at a setup slack of 0.3 ns and keep load and slew 12% clear of their limits, and wires longer than 800 um get repeaters after placement (run 018). Hold is repaired with a margin of 0.1 ns until routing and 0.15 ns after it. A hold margin of 0.15 ns before routing cost about 2,500 hold buffers after the clock tree in run 031 and was not kept.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

Once the layout is routed, its wires are extracted and timed at both corners with the capacitance scaled as sign-off scales it (Margins). Load and slew are repaired with 12% of each limit in hand, then setup with a margin of 0.2 ns and hold with a margin of 0.15 ns, all on those extracted wires. The changed cells are legalized, only the nets that the repair touched are routed again, antenna faults are mended, and the wires are extracted once more. A second round then repeats the same steps on the new extraction, for what the reroute changed, before the rows are filled. The setup margin is kept for what the flow's extraction still reads short of sign-off's (Margins), and the hold margin for what the timer reads better than sign-off on paths between gated clock branches. Release 1.1's worst hold path, a scan connection whose capture clock came 0.15 ns late through its clock gate, met the flow's 0.1 ns but only 0.068 ns at sign-off (run 027). The repair's timing step only resizes cells, and the router's own weight of area against slack is set in ``tools/repair_settings.tcl``.

Until run 042 the second round kept 30% of every slew limit in hand. Run 039, the first release attempt, had had the first round alone, and sign-off read 0.647 ns at an event RAM's data input (``u_event_buffer.reader[1].u_ram.u_macro/A_DIN[15]``) against the RAM's own limit of 0.595 ns at the slow corner, where the flow had read 0.55 ns. Its record put that down to sign-off counting the switching of neighbouring wires; the cause was the flow's extraction, which counted the vias at a tenth of their resistance (Margins). The second round now keeps the flow's own 12%.

The repair takes its edits from the layout's own extraction and nothing from an earlier run. Until release 1.2 it also took a list of cells up in size, written from run 026's sign-off reports, and since the list named some of the flow's own repair buffers, whose names follow the thread count and every stage before routing, any change upstream left it stale. The list is gone. Run 039 on a fresh clone gave run 038's final DEF, and run 040 on a fresh clone gave that of a build of commit 465350a in the working checkout.

The flow runs on 8 threads (``THREADS`` in the Makefile) so that a rebuild repeats byte for byte: run 056 on a fresh clone gave the final DEF of run 054, built from the same files in a second checkout, as run 046 had given that of run 045.

.. list-table::
   :header-rows: 1

   * - figure, flow's terms
     - routed
     - after the first round
     - after the second round
   * - setup, slow corner
     - +0.161 ns
     - +0.161 ns
     - +0.161 ns
   * - hold, fast corner
     - +0.054 ns
     - +0.150 ns
     - +0.151 ns
   * - slew violations
     - 0
     - 0
     - 0
   * - buffers added
     -
     - 7,197 hold buffers
     - 4,022 hold buffers

The table is the repair's report in run 056, with the stage margin on the lanes, sorters and matrix. In the first round the load and slew repair resized 29 cells, the setup repair found 7 endpoints under its margin and resized 3 cells, and the hold repair resized 2; in the second round the load and slew repair resized 1 and the setup repair found 5 endpoints and changed nothing. Without the repair at global route the routed layout has less hold repaired before routing, so the repair after routing adds more hold buffers than in run 046 (6,225 and 4,043). Detailed routing left no marker. At sign-off run 056 met setup by +0.391 ns at the slow corner, on an event RAM's read into ``u_event_buffer.reader[0].u_ram.read_data_q[40]``, and hold by +0.150 ns at the fast corner, on a scan connection in the window collector (``u_collector.capture_energy_q[1140]`` to the scan input of ``entry[62].energy_q[17]``). No pin exceeded its slew limit at any corner, and the worst at the slow corner was 0.849 ns against 1.0 ns, at an event RAM's capture register (``u_event_buffer.reader[0].u_ram.read_data_q[20]``; run 046: 0.844 ns).

Release 1.2
-----------

Release 1.2 was a functional ECO on release 1.1's routed layout (run 027). It added the slot check (interface description, Slot check) as 335 new cells without removing, resizing or moving any of release 1.1's, and rerouted 635 nets. It is built from commit f7e6677, its release run is run 029, and run 030 rebuilt it from that commit to check its ``[frozen]`` table with each exception narrowed. This page at commit ef134ed describes release 1.1's layout and the ECO's steps.
