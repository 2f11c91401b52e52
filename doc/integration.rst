Integration notes
=================

BRANDER-SEM is delivered as one flat hard macro for the chip top. The ADC array abuts its south edge and the readout serializer sits north of it. This page lists what the chip top needs to place, power, clock and time the block.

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
   * - SDC
     - the block's own constraints in the functional mode, for the top's budgets
     - ``make views``, from ``constraints/brander_sem.sdc``

``make views`` writes them into ``build/views`` from the routed database, after ``make gds``. When the timing models are written, constraints that name a ``-through`` or ``-to`` point are left out, with a warning; in this block those are the bounds of the crossings between ``cfg_clk`` and ``core_clk`` inside the block. The models have not yet been read into a chip top or compared with flat timing.

Pins and edges
--------------

The sample bus, ``time_sync``, ``core_clk`` and ``core_rst_n`` are on the south edge, spread between the history RAMs of row A so that each lane's bits enter next to the lane that takes them. The event stream, the register port, ``cfg_clk`` and ``cfg_rst_n`` are on the north edge, between the two event RAMs. The scan ports are on the west edge. Signal pins are on Metal2 to Metal5. The order of pins on each edge is written by the floorplan script (``flow/floorplan.py``).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. TopMetal2 is left free for the chip's grid, which joins the block from TopMetal2 through vias onto the TopMetal1 straps. The static drop inside the block is held to 3% of the supply from those pins, so the chip grid must keep its own drop down to the block's pins within the chip's remaining budget, since the two drops add.

Clocks and resets
-----------------

``core_clk`` (125 MHz) and ``cfg_clk`` (20 MHz) are asynchronous to each other. The block's own trees start at the pins, and the Liberty views carry their insertion delay, so the top balances its registers at the block's ports against that. Both resets are active low, asserted asynchronously and released through synchronizers inside the block, so the top may drive them from any source. In the ``shift`` mode both clocks run at 50 ns, and ``scan_mode`` holds the resets released.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - the block's budget
     - what the top must meet
   * - sample bus, ``time_sync``
     - data arrive 3.6 ns after ``core_clk`` at the block's registers
     - the ADC array launches within 3.6 ns
   * - event stream
     - 4.0 ns inside the block each way
     - 4.0 ns outside, each way
   * - register port
     - 20 ns each way against ``cfg_clk``
     - 20 ns each way
