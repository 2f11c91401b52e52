BRANDER-SEM floorplan
=====================

The block is a rectangle 1.6 times as wide as it is tall, sized for 66% utilization by its standard cells and eleven SRAMs. Data enters from the ADC array on the south edge and leaves for the readout serializer on the north edge, and the layout follows that flow in four bands: the history RAMs of lanes 0 to 3, the lanes, the history RAMs of lanes 4 to 7, and the back end with the calibration and event RAMs. ``flow/floorplan.py`` takes the outline fixed at the RTL freeze and the lane band's height fixed at release 1.0's, derives every other size below from the synthesized netlist and the kit's LEF files on each run, and writes the outline, the macro places, the placement blockages, the placement fences and the pins. The figures on this page are those of run 027 in ``runs/``, the release run of release 1.1, except where another run is named. Release 1.2 keeps that layout and adds the slot check by a functional ECO (Functional ECO of release 1.2, below, run 029). Release 1.0's layout was that of run 022, which its release run 024 rebuilt byte for byte. Coordinates are in the core, whose origin lies at (10.08, 11.34) um in the die.

The README's picture shows run 029's cells by unit. Units of fewer than 500 cells (the hit arbiter, sample input, time counter and register port) are also marked by squares a few pixels wide, since their cells alone would not show at its size. The picture below shows the same run's wires.

.. image:: layout_routed.png
   :width: 640

Routing of run 029 (release 1.2) by layer, as the share of each layer's tracks that signal wires take in every 10 um square, drawn from the routed DEF by ``scripts/pictures.py`` (``make pictures``). The back end is the most crowded on every layer. The buses between the lanes and the back end cross row B in its corridor, where they take 42.7% of the Metal4 tracks and 25.5% of the Metal2 tracks. Over the whole die the wires take 17.1% of the Metal2 tracks, 24.3% of Metal3, 19.7% of Metal4 and 21.1% of Metal5 (17.0%, 24.2%, 19.6% and 21.0% in run 027).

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
     - run 027
   * - synthesized standard cells
     - 133,208 cells, 2,512,120 um²
   * - flip-flops
     - 30,961
   * - scan swap
     - 449,405 um²
   * - tree and repair, 17.5%
     - 518,267 um²
   * - expected placed cells
     - 3,479,792 um²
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

The outline fixed at the freeze is the second, ``CORE_SIZE`` = 3433.44 2147.04, a die of 7,493,345 um², since the cells after routing are the ones that must fit. The rows of four history RAMs fit it (they need 2,882.28 um with the corridor). With the sorters and the matrix fenced at 45% density, the front sorter's fence was wider than its side of the back end at every 1.6:1 core narrower than 3,480 um, so for this outline the compare fences are sized to 48%.

Run 022 was the first layout in the fixed outline, and run 027 is release 1.1's. After routing, run 027's cells fill 65.7% of the core by the project's floorplan check, and the worst stage of the lanes, sorters and matrix uses 82.9% of the period (into the matrix). Its global route left 3,812 tracks above the reserved share, against 1,961 in run 022 and 2,552 in run 021, and the repair after routing brought setup from -0.639 to +0.121 ns in the flow's terms.

Cells against the plan
~~~~~~~~~~~~~~~~~~~~~~

The plan estimated about 94,000 cells at synthesis and about 16,000 more from the clock tree, the scan-enable and reset trees, repair and hold cells, which is the requirements' estimate of about 110,000 cells as placed. Run 027 has 133,208 standard cells at synthesis and 173,920 after routing, 58% above that estimate. The design was neither padded nor cut to approach it, and at 8 clusters a side synthesis saved only 4.1% (run 007). The outline never rested on the estimate. Until the freeze it followed the measured area by the rule above, and at the freeze it was fixed from the measured area after routing.

Both counts are of standard cells. The synthesized count is every cell instance of the synthesized netlist except the 11 SRAMs, as the floorplan script and sign-off's ``synth_cells`` count it. The routed count is every instance of the final layout except the fill cells and the SRAMs, as the flow's final report (``finish__design__instance__count__stdcell``) and sign-off's ``placed_cells`` count it, so it includes the tie cells and antenna diodes. The kit's cell library has no tap cell, so the layout has none. The tables below take both counts apart unit by unit and reconcile them.

.. begin unit_sizes

Generated by ``scripts/unit_sizes.py`` (``make unit_sizes``) from the synthesized netlist and the final DEF of run 027. Areas are the cells' LEF outlines.

.. list-table:: Cells against the plan's estimate
   :header-rows: 1

   * - part
     - plan (cells)
     - run 027 (cells)
   * - eight lanes
     - 46,000
     - 48,936
   * - arbiter, calibrator, collector
     - 7,000
     - 6,894
   * - cluster builders
     - 5,000
     - 24,399
   * - sorters
     - 10,000
     - 16,844
   * - matrix
     - 20,000
     - 20,505
   * - assigner, buffer, counter, register port
     - 6,000
     - 13,698
   * - sample input, reset synchronizers, between units
     -
     - 1,932
   * - synthesized
     - about 94,000
     - 133,208
   * - added after synthesis, less the cells that the flow removed
     - about 16,000
     - 40,712
   * - placed
     - about 110,000
     - 173,920 after routing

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
     - 48,936
     - 18,344
     - 1,182,187
     - 46,345
     - 18,344
     - 1,426,955
   * - sample input
     - 117
     - 117
     - 5,732
     - 117
     - 117
     - 7,434
   * - hit arbiter
     - 10
     - 3
     - 207
     - 9
     - 3
     - 240
   * - calibrator
     - 1,866
     - 293
     - 29,836
     - 1,726
     - 293
     - 32,864
   * - time counter
     - 188
     - 48
     - 3,710
     - 186
     - 48
     - 4,378
   * - window collector
     - 5,018
     - 2,830
     - 159,413
     - 4,591
     - 2,830
     - 197,252
   * - front cluster builder
     - 12,218
     - 1,922
     - 193,408
     - 11,497
     - 1,922
     - 215,219
   * - back cluster builder
     - 12,181
     - 1,922
     - 193,223
     - 11,518
     - 1,922
     - 215,398
   * - front sorter
     - 8,353
     - 508
     - 103,798
     - 7,080
     - 508
     - 100,414
   * - back sorter
     - 8,491
     - 507
     - 105,170
     - 7,073
     - 507
     - 100,229
   * - match matrix
     - 20,505
     - 770
     - 248,841
     - 10,670
     - 770
     - 152,560
   * - pair assigner
     - 8,202
     - 2,359
     - 169,256
     - 7,603
     - 2,359
     - 198,330
   * - event buffer
     - 3,630
     - 936
     - 69,780
     - 3,239
     - 936
     - 79,883
   * - register port and bridge
     - 1,678
     - 396
     - 31,480
     - 1,542
     - 396
     - 36,070
   * - reset synchronizers
     - 6
     - 6
     - 294
     - 6
     - 6
     - 383
   * - between units (synthesis cells outside every unit)
     - 1,809
     - 0
     - 15,785
     - 540
     - 0
     - 3,948
   * - added: clock tree
     - 0
     - 0
     - 0
     - 5,464
     - 0
     - 93,814
   * - added: scan-enable tree
     - 0
     - 0
     - 0
     - 6,613
     - 0
     - 50,477
   * - added: reset trees
     - 0
     - 0
     - 0
     - 1,455
     - 0
     - 12,057
   * - added: port buffers
     - 0
     - 0
     - 0
     - 303
     - 0
     - 2,286
   * - added: fanout, slew, capacitance and wire-length repair
     - 0
     - 0
     - 0
     - 14,001
     - 0
     - 105,110
   * - added: timing repair, buffers and inverters
     - 0
     - 0
     - 0
     - 11,360
     - 0
     - 71,672
   * - added: timing repair, rebuilt logic
     - 0
     - 0
     - 0
     - 10,228
     - 0
     - 99,420
   * - added: hold buffers
     - 0
     - 0
     - 0
     - 4,705
     - 0
     - 37,703
   * - added: tie cells
     - 0
     - 0
     - 0
     - 6,049
     - 0
     - 43,901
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
     - 0
     - 0
     - 0
   * - standard cells
     - 133,208
     - 30,961
     - 2,512,120
     - 173,920
     - 30,961
     - 3,287,998
   * - not counted: fill cells
     - 0
     - 0
     - 0
     - 219,186
     - 0
     - 2,137,022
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
     - 6,120
     - 2,293
     - 147,719
     - 5,810
     - 2,293
     - 178,421
   * - lane 1
     - 6,122
     - 2,293
     - 147,926
     - 5,778
     - 2,293
     - 178,232
   * - lane 2
     - 6,115
     - 2,293
     - 147,774
     - 5,775
     - 2,293
     - 178,236
   * - lane 3
     - 6,108
     - 2,293
     - 147,781
     - 5,781
     - 2,293
     - 178,308
   * - lane 4
     - 6,145
     - 2,293
     - 147,982
     - 5,829
     - 2,293
     - 178,577
   * - lane 5
     - 6,096
     - 2,293
     - 147,609
     - 5,776
     - 2,293
     - 178,310
   * - lane 6
     - 6,116
     - 2,293
     - 147,765
     - 5,799
     - 2,293
     - 178,432
   * - lane 7
     - 6,114
     - 2,293
     - 147,630
     - 5,797
     - 2,293
     - 178,439

.. list-table:: Cell counts
   :header-rows: 1

   * - count
     - synthesis
     - after routing
   * - standard cells of the synthesized netlist
     - 133,208
     -
   * - removed by the flow: buffers and inverters
     -
     - -14,137
   * - removed by the flow: other cells, mostly logic that the timing repair rebuilt
     -
     - -5,329
   * - kept under their synthesized names
     -
     - 113,742
   * - added by the flow
     -
     - 60,178
   * - standard cells
     - 133,208
     - 173,920
   * - fill and tap cells
     - 0
     - 219,186
   * - SRAM macros
     - 11
     - 11
   * - all instances
     - 133,219
     - 393,117

.. end unit_sizes

A unit's cells after routing are those that keep its synthesized names. Every flip-flop is then a scan flip-flop and many cells are resized, so the areas grow. The flow takes out the buffers and inverters that synthesis placed and buffers the nets itself, and its timing repair rebuilds logic cones, so most units keep fewer cells under their own names than they had at synthesis. The cells that the flow adds stand on rows of their own, sorted by the names that the flow gives them, their cell type and the pins they drive. The scan-enable tree is every added buffer between the ``scan_en`` port and the scan-enable pins of the flip-flops and clock gates. The reset trees are the added buffers between each reset source (a reset port, or the gate after a reset synchronizer) and the reset pins, while the tie cells that hold the reset pins of registers without a reset count as tie cells. The clock tree holds the register trees of both clocks, the SRAM clock tree and the buffers that hold back the register tree. The cells between units are those that synthesis placed outside every unit's module, mostly buffers and inverters, half of them on the nets from the builders to the sorters and the assigner. Most of the cells added after synthesis are repair cells for fanout, slew, capacitance, wire length and timing, rather than the trees that the plan sized.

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

The lane band and the back end share the height left by the two RAM rows in proportion to their cell area, after the back end's RAMs and halos are taken off its share, so that both bands start at the same density. The lane band holds the lanes, ``sample_input`` and ``hit_arbiter``, 1,188,125 um² at synthesis, and the back end the other 1,323,995 um².

Since release 1.1 the lane band is no longer derived on each run. Like the outline, it is fixed at release 1.0's height, 752.22 um (``LANE_BAND`` in the flow settings), which keeps row B and the calibration RAM where they were. Release 1.1's register bridge, which the rule counts in the back end's share, has 336 fewer flip-flops, so the rule would give 756.00 um, one row more. The back end would then be one row shorter, and the back sorter's fence would come out 3.84 um wider than its side of the back end, where the script stops.

Lane band (DR6)
~~~~~~~~~~~~~~~

The lanes hold 18,344 flip-flops and the sample input 117. As scan flip-flops of 63.5 um² they alone take 1.17 mm², 45% of the band's 2.58 mm². With the band's other cells, their scan swap and the 17.5% allowance the lane band is expected at 69% after repair. The plan's band of about 680 um would have been over 75% full, so the band is 752.22 um tall, the height that release 1.0's measured areas gave.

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
     - 1,270.08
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

The macros' signal pins all lie on their bottom edge on Metal2, so they are placed R0 or MX only, with the pins facing the logic that they serve. The script reads every macro's size and pin row from its LEF file and refuses a macro whose signal pins are not on the bottom edge. The calibration RAM stands 79 um above row B, over the corridor, which leaves room at the corridor's mouth for the calibrator's capture registers and multiplier. The event RAMs are flush with the north edge and the west and east edges. The places in the table include the moves of up to 15 um that keep the RAMs' sides clear of the TopMetal1 straps (see the power grid).

Channels and keep-outs
----------------------

Every SRAM has a hard placement blockage 10 um wide all round, so no cell stands within 10 um of a macro. The space between neighbouring RAMs of a row, and between the outer RAMs and the core's edge, carries routing and the pins' wires, and gets a soft blockage: global placement keeps cells out of it, while buffers and repair cells may still be legalized there. In front of every RAM's pin row, beyond its halo, a strip 30 um deep has a partial blockage that holds cells to 50% density, which keeps room for the wires into the pins. The macros block Metal1 to Metal4, so only Metal5 crosses them.

Placement fences
----------------

Global placement alone has each unit of the plan held in a fence. The placer keeps a fence's cells inside it and all other cells outside, and it adds no buffers while the fences stand (``GPL_KEEP_OVERFLOW`` = 0), since a new buffer belongs to no fence. After global placement the fences are removed and the ports get their buffers, so that repair, the clock tree and legalization are free to place every cell anywhere. A fence is sized from its units' expected area after repair: to 55% for the builders and the calibrator, and to 48% for the sorters and the matrix, whose arrays of 25-bit compares fill their fences with their own wires (run 012, 45% until the freeze).

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - core box (um)
     - expected fill
   * - lane band
     - the eight lanes, ``u_sample_input``, ``u_arbiter``, ``u_reg_bridge``
     - 0, 219.77 to 3,433.44, 971.99
     - 69%
   * - calibrator
     - ``u_calibrator``, round its RAM at the corridor's mouth
     - 1,448.16, 1,190.70 to 1,984.80, 1,447.74
     - 54%
   * - matrix
     - ``u_matrix``, the back end's centre column
     - 1,088.64, 1,447.74 to 2,344.80, 1,954.26
     - 48%
   * - front builder
     - ``u_builder_front``
     - 0, 1,190.70 to 1,088.64, 1,625.40
     - 56%
   * - front sorter
     - ``u_sorter_front``
     - 29.76, 1,625.40 to 1,088.64, 1,882.44
     - 48%
   * - back builder
     - ``u_builder_back``
     - 2,344.80, 1,190.70 to 3,433.44, 1,625.40
     - 56%
   * - back sorter
     - ``u_sorter_back``
     - 2,344.80, 1,625.40 to 3,416.64, 1,882.44
     - 48%

The back end's fences follow its units' synthesized areas on every run, so release 1.1's netlist moved them from where release 1.0 had them. The matrix grew 3.84 um wider, 1.92 um on each side, which moved the inner edges of the builders and the sorters by as much, and the sorters' own areas moved their outer edges by 3.84 um (front) and 2.88 um (back). The lane band's and the calibrator's fences did not move.

The sorters stop 70 um short of the event RAMs, which leaves a band for the event buffer's wires into the RAMs' pins (run 013). The collector, the assigner, the event buffer, the time counter and the register port have no fence and take the rest of the back end: the collector's strip table lies above the builders, each half by its own side, and the assigner and event buffer along the north edge. The lane band's fence keeps the lanes of row B out of the back end and the back end's units out of the lane band, which had put several hundred needless nets across row B (run 010).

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

The rails join the TopMetal1 straps by via stacks, and the Metal5 straps join the SRAMs' Metal4 pins below and the TopMetal1 straps above. An SRAM's ``VDD!`` pins cover only the 47 um of the macro next to its pin row and ``VDDARRAY!`` the rest, both on the VDD net, so the Metal5 pitch of 15.12 um puts at least two VDD straps across each. The TopMetal1 straps of VDD and VSS alternate every 30 um. Where one runs within a few microns of a RAM's side, its vias to the RAM's Metal5 straps break the TopVia1 cut rules, which the router cannot mend (run 013), so the floorplan script moves every RAM that is not flush with the core's edge by up to 15 um until both of its sides keep 10 um from every strap. The static drop within 3% on each rail is checked at sign-off.

Routing
-------

Signals use Metal1 to Metal5, Metal1 for the cells' own pins and the global router Metal2 to Metal5. Every routing layer has tracks at 0.48 um across and 0.42 um along the rows, on the cells' grid. The placer's congestion estimate reserves 0.3 of every layer. For global routing the reserve is 0.55 on Metal2, 0.4 on Metal3 and 0.15 on Metal4 and Metal5. A crowded Metal2 slows detailed routing most, so it keeps the largest share; with 0.65 and 0.5 the global route of run 010 left 6,885 tracks above the reserved share, and with 0.5 and 0.35 the route crowded more of the die past what detailed routing fills (run 013).

Antennas are repaired after global routing and again after detailed routing. The rows are filled with ``sg13g2_fill_1`` to ``_8``, without decap cells, whose Metal1 breaks the spacing rule next to the rails.

Scan
----

After the floorplan every plain flip-flop is replaced by its scan twin with its scan enable on ``scan_en``. This is done before the power grid is built. After global placement the flip-flops are stitched by place into 20 chains: chain 0 holds the 85 flip-flops clocked by ``cfg_clk``, and chains 1 to 19 split the ``core_clk`` flip-flops into bands of equal count from south to north, each running east along the lower half of its band and back west along the upper half, so that both ends lie by its pins. No chain ends on the first stage of a synchronizer. ``scan_en`` and the resets get buffer trees from the placement repair, under the fanout limit of 8.

Clock tree
----------

The ``core_clk`` register tree is built with leaf clusters of at most 8 sinks, the kit's fanout limit, from ``sg13g2_buf_4``, ``_8`` and ``_16``. No buffer distance is set, since the tree builder buffers long wires itself and a set distance only added levels (run 008). Clock gates are balanced with the rest of the tree. The table gives run 027's trees as the tree builder reported them.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - buffers
     - levels
     - latency at slow (ns)
   * - ``core_clk`` registers
     - 30,876
     - 5,412
     - 11 to 13
     - 2.06 to 2.22
   * - ``cfg_clk`` registers
     - 85
     - 18
     - 4
     - 0.61 to 0.62
   * - SRAM clock pins
     - 19
     - 30
     - 5
     - 1.02 to 1.06

After the tree the clocks are propagated and the constraints are read again, so that the port budgets count from the registers' mean arrival, and setup and hold are repaired with a hold margin of 0.1 ns, which the SRAMs' inputs need.

SRAM clock lead (DR7)
~~~~~~~~~~~~~~~~~~~~~

A history RAM read takes about 7.3 ns to its capture register with the derate and setup, and the RAMs' inputs need 1.03 ns of hold at the slow corner. Every SRAM clock pin therefore gets its clock at least 1.0 ns ahead of the registers round it, never less than 0.83 ns. Until the tree is built, the flow's constraints give the SRAM clock pins an ideal latency of -1.0 ns, so that placement and repair see the lead. The clock-tree step builds it as follows:

1. Before the tree is built, the 19 SRAM clock pins (``A_CLK`` and ``B_CLK`` of the history RAMs, ``A_CLK`` of the others) are taken off ``core_clk``, and the register tree is built without them.
2. A buffer at the clock port drives a net of their own, on which a tree of its own is built. That tree shares only the clock port with the register tree. Hanging the RAMs from the register tree instead gave leads from 0.17 to 1.13 ns, since that tree spends its latency low down (run 008).
3. The lead of each SRAM is its pin's late arrival less the mean early arrival of the registers within 200 um, at the slow corner, because the derates act on both trees' whole lengths. Until every lead is at least 1.0 ns, an ``sg13g2_buf_4`` is put ahead of the register tree's root.

In run 027 three buffers held back the register tree, and the leads came to 1.105 to 1.178 ns on the placement's estimated wires. The read stages take the lead, and the RAMs' inputs give it up from a setup slack of several nanoseconds.

Stage margin
~~~~~~~~~~~~

No register-to-register stage that ends in a lane, a sorter or the matrix may use more than 85% of the period after routing, which is a setup slack of at least 1.2 ns at the slow corner beside the 0.25 ns uncertainty. The flow's own constraints give those registers' clock pins (and the history RAMs') a setup uncertainty of 1.5 ns, 0.05 ns more for what the flow's extraction still reads short of sign-off's, so that every repair aims at the stage limit there and at the period elsewhere. Sign-off's modes leave the margin out.

Margins
~~~~~~~

Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast corner at 0.88 times it, since the kit's extraction rules are nominal only. On the matrix's longest stage that made 0.45 ns of difference to the flow's nominal timing (run 016). Once the layout is routed, the flow therefore writes a copy of the extracted SPEF file for each corner with the capacitance scaled the same way, and times on those; the result agrees with sign-off's within 0.05 ns on short wires. The repairs before routing work on estimated wires, so they aim at a setup slack of 0.3 ns and keep load and slew 12% clear of their limits, and wires longer than 800 um get repeaters after placement, since on such wires the router's timer reads the far end's slew well under sign-off's (run 018). The repair after routing aims at 0.2 ns for the same reason. Hold is repaired with a margin of 0.1 ns throughout.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

Once the layout is routed, its wires are extracted and timed at both corners. Where setup falls under 0.2 ns or hold under 0.1 ns, load, slew and timing are repaired on the extracted wires. The cells that ``flow/eco_sizes.tcl`` lists are then taken up in size, the changed cells are legalized, and only the nets that the repair touched are routed again, before the rows are filled. The list holds the slow stages of the paths that sign-off's timer reads slower than the router's, by more than the 0.2 ns margin. ``scripts/eco_sizes.py`` wrote it from run 026's sign-off setup reports, taking every stage of 0.3 ns or more on a path with less than 0.1 ns of slack one drive size up, or two sizes up from 0.8 ns. That gave 13 cells, 10 of them of size 1. While the list is not empty the repair runs whatever the slack, and the flow stops if a listed cell is missing or is not of the type that the list names. Some of the cells are the flow's own repair buffers, whose names follow the thread count, so the flow must run on 8 threads. In run 027 routing left -0.639 ns of setup in the flow's terms, that is with the stage margin. The repair brought setup to +0.121 ns, short of its aim, and hold to +0.101 ns, and detailed routing left no marker. At sign-off the layout met setup by 0.120 ns at the slow corner and hold by 0.068 ns at the fast corner. The layout of run 019, which the repair left at -0.070 ns, met setup by 0.031 ns and hold by 0.087 ns at sign-off.

Functional ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the slot check (interface description, Slot check) to release 1.1's routed layout without moving any of its cells. The flow first builds release 1.1 from its own RTL, which ``eco/rtl_1_2.patch`` taken back from ``rtl/`` gives (checked file by file against ``eco/rtl_1_1.md5``), and the ECO starts only from a final DEF whose MD5 is run 027's. ``scripts/eco_patch.py`` compares the netlist of the RTL in ``rtl/`` with release 1.1's. It takes the 33 registers that only the new netlist has, with their fan-in cones (136 cells) up to registers and ports that both netlists hold, and writes a patch of 45 cells at the inputs of the 32 bits of ``u_reg_bridge.rdata_q``, whose own cone spans the read multiplexer of every lane. The patch ORs the counter into the read data at address 0x014 and changes the two low bits of ``ID``. Bit 0 takes, at address 0x000, the OR of the lanes' and the calibrator's read registers, as the RTL does, because the equivalence check takes their state as free. ``flow/eco_patch.tcl`` applies the patch to the routed database in these steps:

1. The fill cells are removed and every start cell is locked. New cells read ports after the ports' input buffers.
2. A scan flip-flop needs a free gap of 16.8 um in a row, and round the register bridge such gaps lie about one in 1,000 um², so legalizing the new registers one by one spread them over 300 um. Each unit's new registers are therefore put into the gaps round one centre, chosen within 300 um of their connections' mean where enough gaps lie close together, with the counter's bits in row order. The cone cells are then placed at the weighted mean of their connections and legalized.
3. The new registers join the clock, reset and scan enable trees eight at a time. A net of the tree that has room takes a group. Otherwise the net's driver is copied beside the group, on the net above it. The counter's four copies of a leaf clock buffer all hang on one net of the leaf buffers' level, so that the counter's bits share their latency with each other and with their neighbours.
4. Each new register goes into the nearest ``core_clk`` chain, with no more than eight added to any one chain. A chain that reached a far register had hung 0.23 pF on a counter bit and cost its carry path 0.5 ns.
5. Only the patch's cells and nets may change in the repair. Load, slew and timing are repaired on the placement's estimate, the patch's nets are routed incrementally, and up to two rounds of repair on the extracted wires follow. The counter's carry path runs through 28 cells in the gaps that release 1.1 left, and its routed wires read about 0.15 ns slower than the estimate. The rows are filled again last.

In run 029 the ECO added 335 cells to release 1.1's 173,920: the 33 registers, 165 cells of the cones and the read patch, 124 repair buffers and 13 copies of tree buffers. It removed, resized and moved none. The counter's registers lie round (1,454.6, 880.4) um and the slip flag's centre was chosen at (1,566.8, 673.4) um, both in the die, and the patch rerouted 635 nets. Chains 7 to 12 took the new scan flip-flops, so the longest chain holds 1,634 flip-flops. The first round of repair on the routed wires took the counter's carry path from -0.031 ns to positive slack in the flow's terms. At sign-off the worst setup and hold paths were release 1.1's own, at +0.120 and +0.068 ns. Utilization after the ECO is 65.8%. The rest of this page describes release 1.1's layout (run 027), which the ECO keeps.
