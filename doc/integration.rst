Integration notes
=================

BRANDER-SEM is delivered as one flat hard macro for the chip top. The ADC array abuts its south edge and the readout serializer sits north of it. The die is 3,453.60 by 2,169.72 um, fixed at the RTL freeze. The figures on this page are release 1.4's. They come from run 060, its release run, built from commit d600e7c, from the project's own checks that ``make signoff`` ran after it (``make checks check_floorplan``), and from ``make views views_check lef_compare`` in the same clone. Release 1.3's figures (run 056, commit 5c08d56) stand in this page at commit 25ddc45, together with the notes for a top that holds release 1.2 or release 1.3's earlier views. Older figures stand at commit b961eea (run 046), c170324 (run 040), ef134ed (release 1.2), c9717bb (release 1.1) and 1debec4 (release 1.0). Coordinates are in the die, with the origin at its south-west corner.

Release 1.4 for a top that has integrated release 1.3
-----------------------------------------------------

Release 1.4 changes release 1.3's RTL at two places (BRANDER-SEM design review, R20 and R21). A lane takes new ``SHAPE`` and ``POLE_ZERO`` values at each strip's restart, and samples taken before it keep the old ones. A ``SAT_CODE`` write applies from the write's edge on, as ``SCALE`` and ``THRESHOLD`` writes do (BRANDER-SEM interface, Hits and Register port). ``cal_ram`` keeps every word through a core reset, and a ``cal_ram`` write in progress when the core reset is asserted is performed whole or not at all (BRANDER-SEM interface, Resets). The ports, the register map and ``ID`` (0x42530002) are release 1.3's.

The block is placed and routed again from synthesis with release 1.3's flow. It has 451 flip-flops more (31,445), so every cell and wire inside the block is new, while the outline and the pins stay as they were. ``make lef_compare`` finds the abstract's 3,366 lines of outline, pins and obstructions equal to release 1.2's, as release 1.3's were, so a top that holds release 1.3 keeps its floorplan and its routing to the block. 1,461 antenna lines differ from release 1.2's abstract. They were not counted against release 1.3's abstract, which is not kept in ``releases/``. The antenna lines follow the new routing (``cfg_clk`` now has 3.25 um² of Metal4 and 6.01 um² of Metal5 on its way to the port buffer, where release 1.3 gave it 3.25 um² of Metal2 and 6.11 um² of Metal3), so the top must read release 1.4's abstract for its antenna check.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4
     - reason
   * - LEF abstract
     - kept for placement and routing, read again for the antenna check
     - outline, pins and obstructions as in release 1.2's (``releases/brander_sem_1_2.lef``), with each pin's antenna areas from the new routing
   * - extracted netlist
     - replaced
     - a new netlist: the routed DEF holds 184,219 instances besides the fill cells, 2,392 of them spare cells, and every scan chain is stitched anew
   * - GDS
     - replaced
     - every cell and wire inside the block is new, in the same outline and pin shapes
   * - Liberty, slow and fast
     - replaced
     - every arc comes from the new layout
   * - SPEF, slow and fast
     - replaced
     - every net is routed again
   * - SDC, slow and fast
     - replaced
     - they name registers inside the block, so they go with the netlist view
   * - spare list
     - replaced
     - the spare cells' places in the new layout (Spare list, below)

The next table lists what a top, its timing and its tests can see of the change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 056)
     - release 1.4 (run 060)
   * - setup slack of the sample bus row, func, slow corner
     - +1.940 ns (``sample_data[4]``)
     - +1.730 ns (``sample_data[10]``)
   * - setup slack of ``sample_slot`` alone, func, slow corner
     - +2.534 ns
     - +2.356 ns
   * - ``sample_slot`` setup in the slow and fast models
     - -0.772 ns, -0.407 ns
     - -0.732 ns, -0.404 ns
   * - mean ``core_clk`` arrival at the registers, slow and fast corners
     - 2.273 ns, 1.010 ns
     - 2.413 ns, 1.063 ns
   * - mean ``cfg_clk`` arrival at the registers, slow and fast corners
     - 0.699 ns, 0.317 ns
     - 0.734 ns, 0.325 ns
   * - flip-flops in chains 1 to 19
     - 1,626 or 1,627
     - 1,650 or 1,651
   * - longest chain, shift cycles to load it
     - 1,627
     - 1,651
   * - shift simulation through all 20 chains
     - 1,691 cycles
     - 1,715 cycles
   * - timing models against flat timing, slow and fast corners
     - within 3.9 ps, 2.8 ps
     - within 4.4 ps, 2.9 ps
   * - power on the workload, typical corner
     - 217.6 mW
     - 219.8 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.727%, 0.705%
     - 0.677%, 0.669%
   * - spare cells, farthest standard cell from a spare
     - 2,392 in 104 groups, 176.9 um
     - 2,392 in 104 groups, 177.5 um

Scan patterns written for release 1.3's chains do not fit release 1.4's, since every chain is stitched anew and each chain of ``core_clk`` flip-flops holds 23 or 24 more. Chain 0 keeps its 85 flip-flops, and every scan pin stays where it was (Scan). The mean ``core_clk`` arrival at the registers is 0.140 ns later than in release 1.3 at the slow corner, 0.084 ns later at the typical corner and 0.053 ns later at the fast one, and the mean ``cfg_clk`` arrival 0.035, 0.017 and 0.008 ns later, so the registers that exchange data with the block must be timed again against release 1.4's arrivals (Clocks). Every port's slack moved with the new layout (Port budgets). The sample bus row has 0.210 ns less setup slack, ``event_ready`` 0.115 ns less and the register port's inputs 0.580 ns less, while ``scan_out[0]`` has 0.415 ns more. No hold slack fell by more than 0.052 ns (``scan_out[0]``). The static drop inside the block fell to 0.677% on ``VDD`` and 0.669% on ``VSS`` with the same grid, well inside the block's share of 3% (Power). The spare list is written anew from the new layout, and a metal change must take its places from release 1.4's list. It was not compared with release 1.3's list, which is not kept.

Tops with earlier releases
--------------------------

A top that holds release 1.3's earlier views (runs 040 and 046), release 1.2 or release 1.1 replaces every view as above and keeps its floorplan and its routing to the block, because every one of those abstracts has release 1.2's outline, pins and obstructions. Its scan patterns must be written for release 1.4's chains, and its port timing and clock arrivals taken from this page. Release 1.2 added the slot check to release 1.1, so ``ID`` reads 0x42530002 in place of 0x42530001 and ``SLOT_SLIPS`` (0x014) counts the sample slot slips (BRANDER-SEM interface, Register map and Slot check). The notes that were written for these tops stand at commit 25ddc45.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - use
     - made by
   * - LEF abstract
     - placement and routing at the top
     - ``make views``
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - top-level timing; each corner is written in a session of its own, from an SDC without driving cells
     - ``make views``
   * - GDS
     - the top's GDS merge
     - ``make gds``
   * - extracted netlist and SPEF
     - flat timing of the top with the block's parasitics
     - ``make views``
   * - SDC, slow and fast
     - the block's own constraints in the functional mode at each corner, for the top's budgets
     - ``make views``, from ``constraints/brander_sem.sdc``
   * - spare list (CSV)
     - changes in the metal layers alone (Spare list, below)
     - ``make views``, by ``scripts/spare_list.py``

``make views`` writes them into ``build/views`` from the routed database, after ``make gds``, and ``make views_check`` reads them back as the top reads them. The read-back is described in ``runs/`` (run 023, hand-off views read back). It holds the abstract to the routed DEF and the GDS in outline and in every pin's name, direction, layer and place, with each pin left open in the obstructions, the netlist view to the routed DEF's instances less the fill cells, and each timing model to flat timing of the netlist view at its own corner within 5 ps. Release 1.4's models came within 4.4 ps of flat timing at the slow corner, at the latest output of ``scan_out[19]``, and within 2.9 ps at the fast corner, at the latest output of ``event_data[35]`` (run 060), and ``make views_check`` passed. Release 1.3's had come within 3.9 and 2.8 ps (run 056). At the slow corner the latest outputs of the ``cfg_clk`` domain (``reg_ack``, ``reg_rdata`` and ``scan_out[0]``) come 2.9 to 3.4 ps later in the model than in flat timing, their earliest outputs 2.3 to 2.5 ps later, and the ``cfg_clk`` inputs' setup 1.5 to 2.3 ps short. The read-back drives each clock port from ``sg13g2_buf_2``, which sees the whole root net in flat timing and only the pin's lumped capacitance in the model. The ``cfg_clk`` root net ends at the port buffer 59 um from the pin (Clocks), so the part of it that the model leaves out is short. The read-back times the models with that driver alone, and a top that drives its clock pins otherwise was not timed.

That accuracy holds only if the top derates the block's instance like any other cell (``set_timing_derate -cell_delay``, 5%), because the models' clock-to-output arcs carry no derate of their own. The models leave out the bounds of the crossings between ``cfg_clk`` and ``core_clk`` inside the block, which the writer drops with a warning and which only the block's sign-off covers. In place of the resets' 8.0 ns bound they give the resets' recovery as plain setup arcs (``setup_rising``), ``core_rst_n`` against ``cfg_clk`` too, and no removal arcs, so a top that drives the resets from another clock must bound or cut those arcs itself. They give no arcs for ``scan_en`` and ``scan_mode`` and no shift mode.

An SDC view is written for each corner in a session of its own, since the port budgets count from the clock arrivals of the corner that is loaded. Its port budgets name registers inside the block, so it loads only with the netlist view. Read with the views alone, release 1.4's SDC views gave the same 614 slacks as the block's own constraints at each corner, within 0.5 ps (run 060). A top that reads only the abstract and the models takes the clocks and budgets from this page.

Spare list
----------

``build/views/brander_sem_spares.csv`` lists every spare cell of the routed layout, one a line after a comment line that names its generator (``scripts/spare_list.py``), with the columns below. The 104 groups stand on a grid of 13 by 8 over the core, so every standard cell lies within 200 um of a spare (177.5 um at worst in run 060). Each group holds two scan flip-flops with reset (``sg13g2_sdfrbpq_1``), 15 logic cells and 6 tie cells (BRANDER-SEM specification, Spare cells).

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - the cell's name, ``spare_cCC_rRR_KIND_N``
   * - ``master``
     - its library cell
   * - ``group``
     - its group, ``cCC_rRR`` by column and row of the grid
   * - ``x_um``, ``y_um``
     - the cell's lower-left corner in the die
   * - ``orientation``
     - its orientation in the row

Every spare input is tied low through the group's ``sg13g2_tielo`` cells, each of which drives at most 8 inputs on a net ``spare_cCC_rRR_tie_lo_N``, and every spare output is open. A change in the metal layers picks a spare of the needed function within reach of the logic that it joins. It cuts the inputs that it uses off their tie net and connects them, and connects the spare's output. The inputs that it leaves unused keep their ties, and so do the other spares of the group. A spare flip-flop also needs its ``CLK`` on a leaf net of the ``core_clk`` tree that has room under the fanout limit of 8 and its ``RESET_B`` on a reset net in place of the tie. It then still lies outside every scan chain, and a metal change can give it a place in a chain only by rewiring that chain, which changes the chain's length. The changed layout must be signed off again and its views written anew.

Pins
----

The signal pins lie on the south, north and west edges, and none on the east edge. Every pin is a rectangle at the die's edge, 0.2 um along the edge and 0.72 um deep. The table is taken from run 060's routed DEF, which gives every pin the name, direction, layer and shape that release 1.2's abstract gives it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - along the edge (um)
   * - south
     - ``sample_data`` of lanes 0, 1, 4 and 5 (bits 0 to 27 and 56 to 83)
     - 56
     - Metal2
     - x 796.32 to 943.68
   * - south
     - ``sample_slot[3:0]``, ``time_sync``, ``core_clk``, ``core_rst_n``
     - 7
     - Metal2
     - x 1,652.64 to 1,797.60
   * - south
     - ``sample_data`` of lanes 2, 3, 6 and 7 (bits 28 to 55 and 84 to 111)
     - 56
     - Metal2
     - x 2,506.56 to 2,653.44
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 81
     - Metal2
     - x 805.44 to 1,720.80
   * - north
     - ``event_valid``, ``event_ready``, ``event_data[63:0]``
     - 66
     - Metal2
     - x 1,733.76 to 2,646.72
   * - west
     - ``scan_in`` and ``scan_out`` of chains 1 to 19 (see Scan)
     - 38
     - Metal3
     - y 255.78 to 1,814.82
   * - west
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``scan_mode``
     - 4
     - Metal3
     - y 1,847.16 to 1,945.86

That makes 119 pins on the south edge, 147 on the north edge and 42 on the west edge, 308 signal pins in all, besides the supply pins (see Power). The south pins stand in the channels between the history RAMs of row A, and the north pins in the gap between the two event RAMs (BRANDER-SEM floorplan, Pins). The order within each group is written by the floorplan script (``flow/floorplan.py``). Every signal port meets a buffer before any logic (sign-off, run 060).

Clocks
------

``core_clk`` (8.0 ns in the functional mode, 50 ns in the shift mode) and ``cfg_clk`` (50 ns in both) are asynchronous to each other. The ``core_clk`` register tree starts at its pin, and ``core_clk`` also drives a separate tree that clocks the 19 SRAM clock pins about 1 ns ahead of the registers round them (BRANDER-SEM floorplan, SRAM clock lead). ``cfg_clk`` enters through a port buffer (``sg13g2_buf_8``, placed at (834.72, 2,139.48) um, 59 um from the pin), which drives the root of its tree (BRANDER-SEM floorplan, Clock tree). The insertion delays below are those of the project's clock report (``make clock_report``) on run 060's routed layout. The report times the flow's extraction with its capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, as sign-off scales its own.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - least (ns)
     - mean (ns)
     - most (ns)
     - skew (ns)
   * - ``core_clk``
     - slow (1.08 V, 125 C)
     - 31,360
     - 2.427
     - 2.537
     - 2.664
     - 0.237
   * - ``core_clk``
     - fast (1.32 V, -40 C)
     - 31,360
     - 1.051
     - 1.117
     - 1.184
     - 0.133
   * - ``cfg_clk``
     - slow
     - 85
     - 0.765
     - 0.772
     - 0.784
     - 0.019
   * - ``cfg_clk``
     - fast
     - 85
     - 0.336
     - 0.341
     - 0.346
     - 0.010

The SRAM clock pins get ``core_clk`` 1.067 to 1.129 ns after the pin at the slow corner and 0.457 to 0.527 ns at the fast one (clock report). The spare flip-flops have no clock (Spare list).

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. Sign-off's own extraction puts that mean at 2.413 ns (slow), 1.553 ns (typical, 1.20 V, 25 C) and 1.063 ns (fast) for ``core_clk``, and at 0.734, 0.471 and 0.325 ns for ``cfg_clk`` (run 060). The clock report puts every register on a port path within 0.062 ns of the mean at the slow corner. The top must therefore time the registers that exchange data with the block against these arrivals at each corner. Note that the ``core_clk`` arrival moves by 1.350 ns between the slow and the fast corner.

Port budgets
------------

Each budget is a delay outside the block, counted from the mean clock arrival at the block's registers. The time left inside is the period less that delay, and the block's own path fits in it with the 0.25 ns setup uncertainty and a 5% derate. The least delay outside is 0 ns each way, with 0.05 ns of hold uncertainty, so an input must hold until the clock edge reaches the block's registers, and an output holds at least until then. The functional ports' budgets are the specification's, and the project's sign-off configuration keeps them in the shift mode too. The scan ports have a fifth of their clock's period outside each way. Sign-off drives every input from an ``sg13g2_buf_2`` and loads every output with 20 fF, so a top that differs must time the ports with its own drivers and loads.

The slack is sign-off's for run 060, the worst over the ports of each row. Setup is worst at the slow corner and hold at the fast one, and hold is the same in both modes.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - outside (ns)
     - left inside, func and shift (ns)
     - setup slack, func (ns)
     - setup slack, shift (ns)
     - hold slack (ns)
   * - ``sample_data``, ``sample_slot``
     - in
     - ``core_clk``
     - 3.6
     - 4.4 and 46.4
     - +1.730
     - +43.730
     - +0.182
   * - ``time_sync``
     - in
     - ``core_clk``
     - 3.6
     - 4.4 and 46.4
     - +2.702
     - +44.702
     - +0.221
   * - ``event_ready``
     - in
     - ``core_clk``
     - 4.0
     - 4.0 and 46.0
     - +0.654
     - +42.654
     - +0.193
   * - ``event_data``, ``event_valid``
     - out
     - ``core_clk``
     - 4.0
     - 4.0 and 46.0
     - +2.566
     - +44.566
     - +0.255
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``cfg_clk``
     - 20.0
     - 30.0
     - +27.218
     - +27.218
     - +0.172
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``cfg_clk``
     - 20.0
     - 30.0
     - +28.548
     - +28.548
     - +0.211
   * - ``scan_in[0]``
     - in
     - ``cfg_clk``
     - 10.0
     - 40.0
     - +38.573
     - +38.573
     - +0.206
   * - ``scan_out[0]``
     - out
     - ``cfg_clk``
     - 10.0
     - 40.0
     - +37.988
     - +37.988
     - +0.558
   * - ``scan_in[19:1]``
     - in
     - ``core_clk``
     - 1.6 (func), 10.0 (shift)
     - 6.4 and 40.0
     - +4.536
     - +38.136
     - +0.182
   * - ``scan_out[19:1]``
     - out
     - ``core_clk``
     - 1.6 (func), 10.0 (shift)
     - 6.4 and 40.0
     - +4.237
     - +37.837
     - +0.214

In release 1.4 the sample bus row is set by ``sample_data[10]`` into its sample register. ``sample_data[8]`` has +1.908 ns, ``sample_data[4]`` +2.021 ns and every other bit +2.422 ns or more. The slot check's flag (``u_sample_input.slip_q``) compares the slot with the previous one before its register, and it stands by the slot pins, so ``sample_slot`` has +2.356 ns into it and +2.750 ns into the slot registers.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes (see Scan), so sign-off times no change of either. The resets have no budget against a clock. Inside the block each reset is bounded to 8.0 ns from its pin to every synchronizer and clear pin, which run 060 met by 3.911 ns at the slow corner, in both modes.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own clock domain, so the top may drive them from any source without timing them to either clock. What each reset does at the ports is specified in the interface description (BRANDER-SEM interface, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - edge
     - released after
     - clears
   * - ``core_rst_n``
     - south
     - two ``core_clk`` edges, and two ``cfg_clk`` edges on the register port's side
     - the core's registers, lane FIFOs, windows, pairing and event buffer, with ``event_valid`` low from the assertion, but not ``cal_ram``, which keeps every word and performs a write in progress whole or not at all
   * - ``cfg_rst_n``
     - north
     - two ``cfg_clk`` edges
     - the register port's handshake, with ``reg_ack`` low at once

Both resets must be asserted at power-up. Assertion needs no clock, except in the flip-flops that drive ``cal_ram``, the hit arbiter, the lane FIFOs and the register bus into the calibrator, which take the core reset at the second or third ``core_clk`` edge after it (BRANDER-SEM specification, Clocks and resets). A release takes effect only at the edges of its own clock, so each domain leaves reset only once its clock runs. The top may release the two resets in either order and at any time apart, and may later assert either one alone. A register access may start at the first ``cfg_clk`` edge after either reset ends. While the port still sees the core reset the access is held, and it is performed once the core has left reset, so an acknowledge never belongs to an access that a reset discarded. Samples and ``time_sync`` are taken from the second ``core_clk`` edge after ``core_rst_n`` rises, and a core reset restarts the lanes' warm-up. ``scan_mode`` holds both resets released, whatever the reset pins do.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, the top layer of its grid (BRANDER-SEM floorplan, Power grid). In run 060 each rail has 58 pin shapes, as in every earlier release. Of these, 57 are upright straps 4 um wide over the core's whole height (from y 10.7 um at the lowest to 2,159.0 um at the highest), and one is a short shape 2 um wide by the east edge, over the filler rows beside the history RAM of lane 7.

.. list-table::
   :header-rows: 1

   * - rail
     - full-height straps
     - strap centres x (um)
     - short shape (um)
   * - ``VDD``
     - 57
     - 60.08 to 3,420.08, every 60
     - x 3,434.14 to 3,436.14, y 974.61 to 1,210.23
   * - ``VSS``
     - 57
     - 30.08 to 3,390.08, every 60
     - x 3,438.70 to 3,440.70, y 975.02 to 1,209.82

The chip's grid joins the block from TopMetal2 alone, with TopVia2 cuts where its straps cross the block's straps of the same rail. Every TopMetal1 pin shape of both rails must be reached from TopMetal2, the two short shapes included. Sign-off's static drop treats each of the 58 shapes of a rail as an ideal source, so the drop below holds only where the chip's grid lands on all of them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 060
   * - power on the workload, typical corner (1.20 V, 25 C)
     - 219.8 mW
   * - mean current from ``VDD`` (the power at 1.20 V)
     - 183 mA
   * - of which the SRAMs
     - 80.4 mW
   * - of which the clock network
     - 34.0 mW
   * - of which leakage
     - 0.05 mW
   * - static drop inside the block, ``VDD``
     - 0.677% (8.127 mV), against a share of 3%
   * - static drop inside the block, ``VSS``
     - 0.669% (8.025 mV), against a share of 3%

The power is sign-off's, over the 220.9 us of the testbench's workload run with ``core_clk`` at 8 ns and ``cfg_clk`` at 50 ns. Its activity comes from a simulation without cell delays, so glitch power is left out. The drop is static, at the typical corner with the workload's currents. The specification's limits give the block 3% of the supply on each rail. That is the block's share of the chip's budget, because the chip grid's drop to the block's pins adds to the block's own. The chip grid must therefore keep its drop down to the TopMetal1 straps within what the chip's budget leaves after that share.

Routing over the block
----------------------

Run 060 routes its signals on Metal2 to Metal5, with Metal1 only at the cells' pins. Its grid has rails on Metal1 and straps on Metal5 and TopMetal1, joined by via stacks. The SRAMs use Metal1 to Metal4. Its routed DEF holds no shape on TopVia2 or TopMetal2 and no signal wire above Metal5. The top must route nothing over the block on Metal1 to TopMetal1, and TopMetal2 is free for the chip's grid and its own wires.

.. list-table::
   :header-rows: 1

   * - layer
     - in the block (run 060)
     - the top over the block
   * - Metal1
     - cells' pins, rails along the rows
     - nothing
   * - Metal2
     - signals (2.74 m), SRAM pins
     - nothing
   * - Metal3
     - signals (4.52 m)
     - nothing
   * - Metal4
     - signals (3.25 m), SRAM supply pins
     - nothing
   * - Metal5
     - signals (4.04 m), straps over the SRAMs
     - nothing
   * - TopMetal1
     - ``VDD`` and ``VSS`` straps, the supply pins
     - nothing but the TopVia2 cuts onto the straps
   * - TopMetal2
     - none
     - the chip's grid and wires

Scan
----

The flow replaces every flip-flop with its scan twin and stitches 20 chains after placement. In the RTL the scan outputs are tied low, so only the routed netlist shifts. Chain 0 holds the ``cfg_clk`` flip-flops, and chains 1 to 19 the ``core_clk`` flip-flops in bands of equal count from south to north, each with both of its pins on the west edge beside its band. The 208 spare flip-flops are in no chain (Spare list).

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_en``
     - ``scan_mode``
     - resets
   * - ``func``
     - 8.0 ns
     - 50 ns
     - 0
     - 0
     - released through their synchronizers
   * - ``shift``
     - 50 ns
     - 50 ns
     - 1
     - 1
     - held released by ``scan_mode``

In the ``shift`` mode both clocks run at 20 MHz, ``scan_en`` opens every clock gate through its test enable, and ``scan_mode`` holds both resets released. ``scan_out[i]`` gives the bit taken at ``scan_in[i]`` exactly one chain length of rising edges later, not inverted. The longest chain takes 1,651 shift cycles, 82.6 us at 20 MHz. ``scan_mode`` is set before a test starts and holds still through it. Sign-off times the ``func`` and ``shift`` modes alone, each with ``scan_en`` and ``scan_mode`` held, so a capture cycle (``scan_mode`` at 1 and ``scan_en`` at 0) and the changes of ``scan_en`` between shift and capture are not signed off. In the ``shift`` mode run 060 met setup by 4.528 ns at the slow corner, on the bounded crossing into ``u_reg_bridge.cmd_addr_q``, and hold by 0.149 ns at the fast one.

The chain lengths below are those of the floorplan check on run 060's routed DEF, and the pin places those of the same DEF (x = 0.36 um, Metal3). The project's shift simulation passed a pseudo-random sequence through all 20 chains of that layout's routed netlist, with both clocks at 50 ns for 1,715 cycles.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - ``scan_in`` y (um)
     - ``scan_out`` y (um)
   * - 0
     - ``cfg_clk``
     - 85
     - 1,847.16
     - 1,879.92
   * - 1
     - ``core_clk``
     - 1,650
     - 255.78
     - 294.42
   * - 2
     - ``core_clk``
     - 1,651
     - 333.90
     - 372.96
   * - 3
     - ``core_clk``
     - 1,650
     - 411.60
     - 451.08
   * - 4
     - ``core_clk``
     - 1,651
     - 489.72
     - 529.20
   * - 5
     - ``core_clk``
     - 1,650
     - 568.26
     - 606.90
   * - 6
     - ``core_clk``
     - 1,651
     - 646.38
     - 685.44
   * - 7
     - ``core_clk``
     - 1,650
     - 724.50
     - 763.56
   * - 8
     - ``core_clk``
     - 1,651
     - 802.20
     - 841.68
   * - 9
     - ``core_clk``
     - 1,650
     - 880.74
     - 919.38
   * - 10
     - ``core_clk``
     - 1,651
     - 958.86
     - 1,224.30
   * - 11
     - ``core_clk``
     - 1,650
     - 1,257.48
     - 1,290.24
   * - 12
     - ``core_clk``
     - 1,651
     - 1,322.58
     - 1,355.76
   * - 13
     - ``core_clk``
     - 1,650
     - 1,388.52
     - 1,421.28
   * - 14
     - ``core_clk``
     - 1,651
     - 1,453.62
     - 1,486.80
   * - 15
     - ``core_clk``
     - 1,650
     - 1,519.56
     - 1,552.32
   * - 16
     - ``core_clk``
     - 1,651
     - 1,585.08
     - 1,617.84
   * - 17
     - ``core_clk``
     - 1,650
     - 1,650.60
     - 1,683.36
   * - 18
     - ``core_clk``
     - 1,651
     - 1,716.12
     - 1,748.88
   * - 19
     - ``core_clk``
     - 1,651
     - 1,781.64
     - 1,814.82

The 20 chains hold all 31,445 flip-flops of the block, and the 208 spare flip-flops lie outside them. ``scan_en`` stands at y = 1,913.10 um and ``scan_mode`` at y = 1,945.86 um.
