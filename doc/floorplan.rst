BRANDER-SEM floorplan
=====================

The block is a rectangle 1.6 times as wide as it is tall, filled to 66% by standard cells and its eleven SRAMs. Data enters from the ADC array on the south edge and leaves for the readout serializer on the north edge, and the layout follows that flow in four bands: the history RAMs of lanes 0 to 3, the lanes, the history RAMs of lanes 4 to 7, and the back end with the calibration and event RAMs. ``flow/floorplan.py`` derives every size below from the synthesized netlist and the kit's LEF files on each run, and writes the outline, the macro places, the placement blockages and the pins. The figures on this page are those of the placement recorded as run 006 in ``runs/``.

Outline
-------

The core area is set by the standard cells expected after placement, clock tree and repair, plus the macros, at 66% utilization:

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
     - 138,620 cells, 2,571,903 um²
   * - flip-flops
     - 30,916
   * - scan swap
     - 448,752 um²
   * - tree and repair, 17.5%
     - 528,615 um²
   * - expected placed cells
     - 3,549,269 um²
   * - SRAMs
     - 1,554,894 um²
   * - core
     - 3,517.44 x 2,199.96 um, 7,738,227 um²
   * - die
     - 3,537.60 x 2,222.64 um
   * - expected utilization
     - 66.0%

The core width is snapped to the 0.48 um site and the height to the 3.78 um row. The core lies 10.08 um inside the die on the west and east and 11.34 um on the south and north, which keeps the core's corner on the site and row grid. No supply ring is drawn, so the margin only keeps pins clear of the rows.

Until the RTL is frozen, the outline follows each synthesis. At the freeze it is fixed from the cell area of a run after clock tree and repair, and passed to the script as ``CORE_SIZE``.

History RAM rows (DR5)
~~~~~~~~~~~~~~~~~~~~~~

A row of four history RAMs is 4 x 685.49 = 2,741.96 um wide. Row B also needs a corridor of at least 100 um for the hit and configuration buses between lanes 5 and 6, so the rows of four fit only if

.. code-block:: text

   core width >= 4 x 685.49 + 100 + 2 x 20.16 = 2,882.3 um

where 20.16 um is the least gap kept between the two RAMs of each pair. The script stops if the core is narrower, and the rows must then be planned three to a row. At 3,517.44 um the core passes with 635 um to spare. Each lane pair then gets its own column, a quarter of the core wide (879.4 um), with its RAMs centred in it. The gap between neighbouring RAMs is 193.9 um in both rows, which gives row B a corridor of 193.9 um. Where the columns would leave less than 100 um, the script packs each pair of row B against its own edge to keep the corridor open.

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
     - 219.77 to 986.58
     - 766.8
     - lanes i and i+4 in column i, between their own RAMs; sample input at the south channels, hit arbiter at the corridor
   * - row B
     - 986.58 to 1,206.35
     - 219.77
     - ``history_ram`` of lanes 4 to 7, R0, pins facing south; the corridor between lanes 5 and 6
   * - back end
     - 1,206.35 to 2,199.96
     - 993.6
     - ``cal_ram`` and calibrator at the corridor's mouth, collector, cluster builders, sorters, matrix, assigner; the two ``event_ram`` in the north-west and north-east corners, R0, pins facing south

The lane band and the back end share the height left by the two RAM rows in proportion to their cell area, after the back end's RAMs and halos are taken off its share, so that both bands start at the same density. The lane band holds the lanes, ``sample_input`` and ``hit_arbiter``, 1,194,155 um² at synthesis, and the back end the other 1,377,748 um².

Lane band (DR6)
~~~~~~~~~~~~~~~

The lanes hold 18,344 flip-flops and the sample input 145. As scan flip-flops of 63.5 um² they alone take 1.17 mm², 44% of the band's 2.70 mm². With the band's other cells, their scan swap and the 17.5% allowance the lane band is expected at 64% after repair, against about 59% in the back end once its RAMs are taken off. The plan's band of about 680 um would have been 72% full, so the band was made 767 um tall, from the measured areas.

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
     - 96.48, 975.84, 1,855.20, 2,734.56
     - 0
   * - ``lane[i].u_lane.u_history.u_macro``, i = 4 to 7
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - R0
     - as lane i - 4
     - 986.58
   * - ``u_calibrator.u_cal_ram.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um
     - R0
     - 1,550.40
     - 1,285.20
   * - ``u_event_buffer.reader[0].u_ram.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - R0
     - 0
     - 2,007.18
   * - ``u_event_buffer.reader[1].u_ram.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - R0
     - 2,732.64
     - 2,007.18

The macros' signal pins all lie on their bottom edge on Metal2, so they are placed R0 or MX only, with the pins facing the logic that they serve. The script reads every macro's size and pin row from its LEF file and refuses a macro whose signal pins are not on the bottom edge. The calibration RAM stands 79 um above row B, which leaves room at the corridor's mouth for the calibrator's capture registers and multiplier. The event RAMs are flush with the north edge and the west and east edges.

Channels and keep-outs
----------------------

Every SRAM has a hard placement blockage 10 um wide all round, so no cell stands within 10 um of a macro. The space between neighbouring RAMs of a row, and between the outer RAMs and the core's edge, carries routing and the pins' wires, and gets a soft blockage: global placement keeps cells out of it, while buffers and repair cells may still be legalized there. The soft blockages cover the three channels and two edge strips of each RAM row, 173.9 um and 86.5 um wide. The macros block Metal1 to Metal4, so only Metal5 crosses them.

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

Each group is spread evenly over its stretch of edge, 5 um clear of the RAMs beside it, on a pitch of at least one routing track (0.48 um). The 56 sample pins of a channel stand 3.3 um apart.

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

The rails join the TopMetal1 straps by via stacks, and the Metal5 straps join the SRAMs' Metal4 pins below and the TopMetal1 straps above. An SRAM's ``VDD!`` pins cover only the 47 um of the macro next to its pin row and ``VDDARRAY!`` the rest, both on the VDD net, so the Metal5 pitch of 15.12 um puts at least two VDD straps across each. The static drop within 3% on each rail is checked at sign-off.

Routing
-------

Signals use Metal1 to Metal5, Metal1 for the cells' own pins and the global router Metal2 to Metal5. Every routing layer has tracks at 0.48 um across and 0.42 um along the rows, on the cells' grid. The placer's congestion estimate reserves 0.3 of every layer. For global routing the reserve is 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, because a crowded Metal2 slows detailed routing most.

Scan
----

After the floorplan every plain flip-flop is replaced by its scan twin with its scan enable on ``scan_en``. This is done before the power grid is built. After global placement the flip-flops are stitched by place into 20 chains: chain 0 holds the 85 flip-flops clocked by ``cfg_clk``, and chains 1 to 19 split the ``core_clk`` flip-flops into bands of equal count from south to north, each running east along the lower half of its band and back west along the upper half, so that both ends lie by its pins. No chain ends on the first stage of a synchronizer.

SRAM clock lead (DR7)
---------------------

A history RAM read takes about 7.3 ns to its capture register with the derate and setup, and the RAMs' inputs need 1.03 ns of hold at the slow corner. Every SRAM clock pin therefore gets its clock about 1.0 ns, and never less than 0.83 ns, ahead of the registers round it. Until the tree is built, the flow's constraints give the SRAM clock pins an ideal latency of -1.0 ns, so that placement and repair see the lead. The clock-tree step will build it as follows:

1. Before the tree is built, the 19 SRAM clock pins (``A_CLK`` and ``B_CLK`` of the history RAMs, ``A_CLK`` of the others) are taken off ``core_clk``, and the pin latency is removed.
2. The register tree is built alone, with leaf clusters of at most 8 sinks.
3. Each RAM's clock pins are hung from the tree net whose arrival is nearest the mean register arrival less 1.0 ns, with one buffer next to the RAM, placed by ``insert_buffer`` with a name of its own.
4. With the clocks propagated, the lead of every SRAM clock pin is reported against the mean arrival of the capture registers at its pin row, and must lie between 0.83 and 1.2 ns. The SRAM inputs have several nanoseconds of setup slack, so the later data that the lead brings is affordable.
