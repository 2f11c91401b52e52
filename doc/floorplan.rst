BRANDER-SEM floorplan
=====================

The block is a rectangle 1.6 times as wide as it is tall, sized for 66% utilization by its standard cells and eleven SRAMs. Data enters from the ADC array on the south edge and leaves for the readout serializer on the north edge, and the layout follows that flow in four bands: the history RAMs of lanes 0 to 3, the lanes, the history RAMs of lanes 4 to 7, and the back end with the calibration and event RAMs. ``flow/floorplan.py`` takes the outline fixed at the RTL freeze, derives every other size below from the synthesized netlist and the kit's LEF files on each run, and writes the outline, the macro places, the placement blockages, the placement fences and the pins. The figures on this page are those of run 022 in ``runs/``, except where another run is named. Coordinates are in the core, whose origin lies at (10.08, 11.34) um in the die.

The README's picture shows run 022's cells by unit. Units of fewer than 500 cells (the hit arbiter, sample input, time counter and register port) are also marked by squares a few pixels wide, since their cells alone would not show at its size. The picture below shows the same run's wires.

.. image:: layout_routed.png
   :width: 640

Routing of run 022 by layer, as the share of each layer's tracks that signal wires take in every 10 um square, drawn from the routed DEF by ``scripts/pictures.py`` (``make pictures``). The back end is the most crowded on every layer. The buses between the lanes and the back end cross row B in its corridor, where they take 59.9% of the Metal4 tracks and 15.8% of the Metal2 tracks. Over the whole die the wires take 16.7% of the Metal2 tracks, 24.7% of Metal3, 19.9% of Metal4 and 20.3% of Metal5.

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
     - value
   * - synthesized standard cells
     - 133,885 cells, 2,534,142 um²
   * - flip-flops
     - 31,325
   * - scan swap
     - 454,689 um²
   * - tree and repair, 17.5%
     - 523,045 um²
   * - expected placed cells
     - 3,511,876 um²
   * - SRAMs
     - 1,554,894 um²
   * - core, fixed at the freeze
     - 3,433.44 x 2,147.04 um, 7,371,733 um²
   * - die
     - 3,453.60 x 2,169.72 um
   * - expected utilization
     - 68.7%

The fixed core is smaller than the rule gives, so the 17.5% allowance, which still sizes the fences below, would fill it to 68.7%. The core width is snapped to the 0.48 um site and the height to the 3.78 um row. The core lies 10.08 um inside the die on the west and east and 11.34 um on the south and north, which keeps the core's corner on the site and row grid. No supply ring is drawn, so the margin only keeps pins clear of the rows.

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

Run 022 is the first layout in the fixed outline. After routing its cells fill 65.8% of the core by the project's floorplan check, and the worst stage of the lanes, sorters and matrix uses 82.7% of the period (into the back sorter). The global route left 1,961 tracks above the reserved share, against 2,552 in run 021, and the repair after routing brought setup from -0.271 to +0.086 ns in the flow's terms.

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

The lane band and the back end share the height left by the two RAM rows in proportion to their cell area, after the back end's RAMs and halos are taken off its share, so that both bands start at the same density. The lane band holds the lanes, ``sample_input`` and ``hit_arbiter``, 1,194,828 um² at synthesis, and the back end the other 1,339,314 um².

Lane band (DR6)
~~~~~~~~~~~~~~~

The lanes hold 18,344 flip-flops and the sample input 145. As scan flip-flops of 63.5 um² they alone take 1.17 mm², 45% of the band's 2.58 mm². With the band's other cells, their scan swap and the 17.5% allowance the lane band is expected at 71% after repair. The plan's band of about 680 um would have been over 75% full, so the band is 752 um tall, from the measured areas.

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
     - 71%
   * - calibrator
     - ``u_calibrator``, round its RAM at the corridor's mouth
     - 1,448.16, 1,190.70 to 1,984.80, 1,447.74
     - 54%
   * - matrix
     - ``u_matrix``, the back end's centre column
     - 1,090.56, 1,447.74 to 2,342.88, 1,954.26
     - 48%
   * - front builder
     - ``u_builder_front``
     - 0, 1,190.70 to 1,090.56, 1,625.40
     - 56%
   * - front sorter
     - ``u_sorter_front``
     - 25.92, 1,625.40 to 1,090.56, 1,882.44
     - 48%
   * - back builder
     - ``u_builder_back``
     - 2,342.88, 1,190.70 to 3,433.44, 1,625.40
     - 56%
   * - back sorter
     - ``u_sorter_back``
     - 2,342.88, 1,625.40 to 3,413.76, 1,882.44
     - 48%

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

The ``core_clk`` register tree is built with leaf clusters of at most 8 sinks, the kit's fanout limit, from ``sg13g2_buf_4``, ``_8`` and ``_16``. No buffer distance is set, since the tree builder buffers long wires itself and a set distance only added levels (run 008). Clock gates are balanced with the rest of the tree.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - buffers
     - levels
     - latency at slow (ns)
   * - ``core_clk`` registers
     - 31,240
     - 5,326
     - 10 to 12
     - 2.05 to 2.21
   * - ``cfg_clk`` registers
     - 85
     - 17
     - 4
     - 0.60 to 0.61
   * - SRAM clock pins
     - 19
     - 30
     - 5
     - 1.02 to 1.07

After the tree the clocks are propagated and the constraints are read again, so that the port budgets count from the registers' mean arrival, and setup and hold are repaired with a hold margin of 0.1 ns, which the SRAMs' inputs need.

SRAM clock lead (DR7)
~~~~~~~~~~~~~~~~~~~~~

A history RAM read takes about 7.3 ns to its capture register with the derate and setup, and the RAMs' inputs need 1.03 ns of hold at the slow corner. Every SRAM clock pin therefore gets its clock at least 1.0 ns ahead of the registers round it, never less than 0.83 ns. Until the tree is built, the flow's constraints give the SRAM clock pins an ideal latency of -1.0 ns, so that placement and repair see the lead. The clock-tree step builds it as follows:

1. Before the tree is built, the 19 SRAM clock pins (``A_CLK`` and ``B_CLK`` of the history RAMs, ``A_CLK`` of the others) are taken off ``core_clk``, and the register tree is built without them.
2. A buffer at the clock port drives a net of their own, on which a tree of its own is built. That tree shares only the clock port with the register tree. Hanging the RAMs from the register tree instead gave leads from 0.17 to 1.13 ns, since that tree spends its latency low down (run 008).
3. The lead of each SRAM is its pin's late arrival less the mean early arrival of the registers within 200 um, at the slow corner, because the derates act on both trees' whole lengths. Until every lead is at least 1.0 ns, an ``sg13g2_buf_4`` is put ahead of the register tree's root.

In run 022 three buffers held back the register tree, and the leads came to 1.099 to 1.170 ns on the placement's estimated wires. The read stages take the lead, and the RAMs' inputs give it up from a setup slack of several nanoseconds.

Stage margin
~~~~~~~~~~~~

No register-to-register stage that ends in a lane, a sorter or the matrix may use more than 85% of the period after routing, which is a setup slack of at least 1.2 ns at the slow corner beside the 0.25 ns uncertainty. The flow's own constraints give those registers' clock pins (and the history RAMs') a setup uncertainty of 1.5 ns, 0.05 ns more for what the flow's extraction still reads short of sign-off's, so that every repair aims at the stage limit there and at the period elsewhere. Sign-off's modes leave the margin out.

Margins
~~~~~~~

Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast corner at 0.88 times it, since the kit's extraction rules are nominal only. On the matrix's longest stage that made 0.45 ns of difference to the flow's nominal timing (run 016). Once the layout is routed, the flow therefore writes a copy of the extracted SPEF file for each corner with the capacitance scaled the same way, and times on those; the result agrees with sign-off's within 0.05 ns on short wires. The repairs before routing work on estimated wires, so they aim at a setup slack of 0.3 ns and keep load and slew 12% clear of their limits, and wires longer than 800 um get repeaters after placement, since on such wires the router's timer reads the far end's slew well under sign-off's (run 018). The repair after routing aims at 0.2 ns for the same reason. Hold is repaired with a margin of 0.1 ns throughout.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

Once the layout is routed, its wires are extracted and timed at both corners. Where setup falls under 0.2 ns or hold under 0.1 ns, load, slew and timing are repaired on the extracted wires, the changed cells are legalized, and only the nets that the repair touched are routed again, before the rows are filled. In run 022 routing left -0.271 ns of setup in the flow's terms, that is with the stage margin. The repair brought setup to +0.086 ns and hold to +0.077 ns, both short of their aims, and detailed routing left no marker. The layout of run 019, which the repair left at -0.070 ns, met setup by 0.031 ns and hold by 0.087 ns at sign-off.
