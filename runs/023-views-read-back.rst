023: hand-off views read back
=============================

The views that ``make views`` writes for the chip top were read back once, as the top reads them, by the new target ``make views_check``. They were written from the routed database of run 023, the clean rebuild of commit 317bce4, whose DEF, SPEF and netlist are byte for byte those of run 022. The check holds the LEF abstract to the routed DEF and the GDS, and the netlist to the DEF. It times each corner's Liberty model against flat timing of the netlist with the same corner's SPEF, and it reads the hand-off SDC in a session that holds only the views and the kit's libraries. The first read-back failed on the abstract alone. After the fix below, every part passed:

.. code-block:: text

   VIEWS LAYOUT PASS: 0 faults
   VIEWS NETLIST PASS: 0 faults
   VIEWS TIMING PASS: 0 faults

With ``VIEW_THREADS`` at 3, ``make views`` took 50 s and ``make views_check`` 52 s, each in at most 1.4 GB, and no timing session took over 10 s.

Pins under the obstruction
--------------------------

The abstract failed because its obstruction covered the pins:

.. code-block:: text

   obstruction Metal2: 1 rectangles, 266 pin shapes, 152.716 um2 within 0.21 um of a pin, 0.000 um2 open away from pins
   obstruction TopMetal1: 1 rectangles, 116 pin shapes, 1786938.573 um2 within 1.64 um of a pin, 0.000 um2 open away from pins
   FAULT obstruction Metal2: closes 266 pin windows, first near (796.01, 0.00)
   FAULT obstruction Metal3: closes 42 pin windows, first near (0.00, 255.47)
   FAULT obstruction TopMetal1: closes 116 pin windows, first near (26.44, 9.07)

``write_abstract_lef -bloat_occupied_layers`` blocks each layer that the block uses with one rectangle over the whole die, the pins included. A top router would then reach none of the signal pins on Metal2 and Metal3, and could not land on the supply straps on TopMetal1. The view writer (``tools/views/write_views.tcl``) now writes the obstruction of each blocked layer again, as the die less a window of the layer's minimum spacing round every pin shape on that layer. The pins and the rest of the abstract are left as the tool writes them.

.. list-table::
   :header-rows: 1

   * - layer
     - pin shapes
     - obstruction rectangles, before
     - after
     - pin shapes covered, before
     - after
     - die left open away from the pins
   * - Metal1, Metal4, Metal5
     - 0
     - 1 each
     - 1 each
     - 0
     - 0
     - none
   * - Metal2
     - 266
     - 1
     - 269
     - 266
     - 0
     - none
   * - Metal3
     - 42
     - 1
     - 85
     - 42
     - 0
     - none
   * - TopMetal1
     - 116 (``VDD``, ``VSS``)
     - 1
     - 394
     - 116
     - 0
     - none

Outline, pins and netlist
-------------------------

The abstract's outline is the DEF's die, 3,453.60 by 2,169.72 um with its origin at (0, 0), and the GDS's boundary is the same, with no shape beyond it. Each of the 310 pins has the same name, direction, use, layer and rectangles in the abstract as in the DEF, and the GDS has a pin shape and a label of the pin's name on each one.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - layer
   * - signal inputs
     - 168, 22
     - Metal2, Metal3
   * - signal outputs
     - 98, 20
     - Metal2, Metal3
   * - ``VDD`` (power), ``VSS`` (ground)
     - 1 each
     - TopMetal1 only

TopMetal2 and TopVia2 hold no shape in the GDS, and no pin or obstruction in the abstract, so both are free for the chip.

The netlist view holds 172,475 instances (172,464 cells and the 11 SRAMs) on the same masters as the routed DEF, and its 630,030 connected instance pins are on the same nets. The DEF's other 220,075 instances are fill cells. The netlist is therefore the one that sign-off's LVS holds to the layout and that the equivalence check proved on run 022, less the fill cells. It keeps the four antenna diodes, which the flow's own ``6_final.v`` leaves out.

Timing models against flat timing
---------------------------------

Both sessions of a corner apply the same constraints. The two clocks are defined at their pins and propagated, ``scan_en`` and ``scan_mode`` are held at 0, sign-off's 5% derates apply to cells and nets, and no uncertainty is set. Every input, the clocks included, is driven by ``sg13g2_buf_2``, and every output carries 20 fF, as the port entries of ``signoff/brander_sem.toml`` set them. The model session instantiates the Liberty model with the LEF abstract in a wrapper netlist. The flat session reads the netlist view and the corner's SPEF view, scaled to 1.12 (slow) and 0.88 (fast) times the extracted capacitance, as sign-off scales it. Each port is timed against one clock at a time, with its delay at 0 on that clock. Setup is then the period less the setup slack, hold the negative hold slack, and the output figures are the latest and earliest clock-to-output times. A figure is the worst over the ports of the group, in ns, and the difference is the model's less the flat one, in ps.

.. csv-table:: Slow corner (1.08 V, 125 C), inputs
   :header: "ports", "clock", "bits", "setup, model", "flat", "difference (ps)", "hold, model", "flat", "difference (ps)"

   ``event_ready``, ``core_clk``, 1, 0.657, 0.658, -0.6, 1.602, 1.601, +0.8
   ``sample_data``, ``core_clk``, 112, -0.365, -0.364, -1.1, 1.699, 1.697, +1.2
   ``sample_slot``, ``core_clk``, 4, -0.321, -0.320, -1.2, 1.619, 1.617, +1.5
   ``scan_in``, ``core_clk``, 19, -0.504, -0.502, -1.3, 1.747, 1.746, +1.4
   ``time_sync``, ``core_clk``, 1, -0.913, -0.912, -1.3, 1.421, 1.419, +1.5
   ``core_rst_n``, ``core_clk``, 1, -0.044, -0.043, -1.3, none, 0.518
   ``reg_addr``, ``cfg_clk``, 12, 0.794, 0.795, -0.9, -0.180, -0.180, +0.9
   ``reg_req``, ``cfg_clk``, 1, 1.960, 1.961, -0.8, -0.235, -0.236, +1.0
   ``reg_wdata``, ``cfg_clk``, 32, 0.584, 0.585, -0.9, 0.031, 0.029, +1.4
   ``reg_write``, ``cfg_clk``, 1, 0.722, 0.724, -1.2, -0.392, -0.393, +1.4
   ``scan_in``, ``cfg_clk``, 1, 1.680, 1.681, -0.8, -1.145, -1.147, +1.1
   ``cfg_rst_n``, ``cfg_clk``, 1, -0.114, -0.113, -1.1, none, 0.229
   ``core_rst_n``, ``cfg_clk``, 1, 1.712, 1.713, -1.2, none, -1.421

.. csv-table:: Slow corner, outputs
   :header: "ports", "clock", "bits", "latest output, model", "flat", "difference (ps)", "earliest output, model", "flat", "difference (ps)"

   ``event_data``, ``core_clk``, 64, 3.854, 3.852, +1.6, 2.919, 2.918, +1.5
   ``event_valid``, ``core_clk``, 1, 3.470, 3.468, +1.7, 3.101, 3.100, +1.5
   ``scan_out``, ``core_clk``, 19, 4.800, 4.798, +2.1, 2.780, 2.778, +1.5
   ``reg_ack``, ``cfg_clk``, 1, 2.052, 2.050, +1.7, 1.743, 1.742, +1.3
   ``reg_rdata``, ``cfg_clk``, 32, 1.693, 1.691, +1.8, 1.261, 1.259, +1.4
   ``scan_out``, ``cfg_clk``, 1, 2.644, 2.643, +1.7, 2.248, 2.247, +1.3

.. csv-table:: Fast corner (1.32 V, -40 C), inputs
   :header: "ports", "clock", "bits", "setup, model", "flat", "difference (ps)", "hold, model", "flat", "difference (ps)"

   ``event_ready``, ``core_clk``, 1, 0.201, 0.202, -0.4, 0.684, 0.684, +0.6
   ``sample_data``, ``core_clk``, 112, -0.273, -0.273, -0.6, 0.728, 0.727, +0.6
   ``sample_slot``, ``core_clk``, 4, -0.239, -0.238, -0.6, 0.724, 0.724, +0.7
   ``scan_in``, ``core_clk``, 19, -0.349, -0.348, -0.7, 0.745, 0.745, +0.6
   ``time_sync``, ``core_clk``, 1, -0.451, -0.450, -0.6, 0.641, 0.640, +0.7
   ``core_rst_n``, ``core_clk``, 1, -0.067, -0.066, -0.7, none, 0.258
   ``reg_addr``, ``cfg_clk``, 12, 0.234, 0.234, -0.4, -0.031, -0.031, +0.4
   ``reg_req``, ``cfg_clk``, 1, 0.693, 0.693, -0.4, -0.054, -0.055, +0.5
   ``reg_wdata``, ``cfg_clk``, 32, 0.170, 0.171, -0.5, 0.035, 0.034, +0.6
   ``reg_write``, ``cfg_clk``, 1, 0.211, 0.212, -0.6, -0.096, -0.097, +0.6
   ``scan_in``, ``cfg_clk``, 1, 0.514, 0.515, -0.5, -0.322, -0.322, +0.6
   ``cfg_rst_n``, ``cfg_clk``, 1, -0.071, -0.070, -0.5, none, 0.118
   ``core_rst_n``, ``cfg_clk``, 1, 0.647, 0.648, -0.6, none, -0.531

.. csv-table:: Fast corner, outputs
   :header: "ports", "clock", "bits", "latest output, model", "flat", "difference (ps)", "earliest output, model", "flat", "difference (ps)"

   ``event_data``, ``core_clk``, 64, 1.535, 1.534, +0.7, 1.206, 1.205, +0.7
   ``event_valid``, ``core_clk``, 1, 1.404, 1.403, +1.1, 1.257, 1.256, +0.7
   ``scan_out``, ``core_clk``, 19, 1.848, 1.847, +0.7, 1.151, 1.151, +0.6
   ``reg_ack``, ``cfg_clk``, 1, 0.776, 0.776, +0.6, 0.663, 0.662, +0.5
   ``reg_rdata``, ``cfg_clk``, 32, 0.661, 0.660, +1.0, 0.508, 0.507, +0.6
   ``scan_out``, ``cfg_clk``, 1, 0.985, 0.984, +0.7, 0.844, 0.843, +0.5

Over all 308 ports the models came within 2.3 ps of flat timing at the slow corner and within 1.1 ps at the fast corner. On the optimistic side (a shorter setup or hold, an earlier latest or a later earliest output) the largest gap was 1.6 ps at the slow corner and 0.7 ps at the fast one. The top can rely on the models to 5 ps, the tolerance that the check holds every port to. OpenSTA's ``sta`` read the same two models and gave the same figures within 0.1 ps.

That accuracy holds only when the top derates the block's instance like any other cell, with ``set_timing_derate -cell_delay``. The models' clock-to-output arcs carry no derate, while their setup and hold checks already include the block's own derated paths. With the derate taken off the block's instance, the latest outputs came out 77 to 224 ps early at the slow corner and the earliest outputs 66 to 162 ps late, and the check failed.

A slow model written from the SDC with its ``set_driving_cell`` line came out byte for byte the same as the one written without it, and a fast model written in one session with both corners loaded gave the same figures as the one of its own session. Neither trap shows in the router's present version. ``tools/views.mk`` keeps both precautions, which cost nothing.

The models leave out:

- the bounds of the crossings inside the block (``set_max_delay 8.0 -ignore_clock_latency`` from ``cfg_clk`` to ``core_clk`` and back, with hold false). The writer drops exceptions that name a ``-to`` point, with a warning. They bound paths between the block's own registers, so the top cannot check them, and only the block's sign-off covers them.
- the bound of the resets. The functional SDC bounds ``core_rst_n`` and ``cfg_rst_n`` by ``set_max_delay 8.0`` ignoring clock latency, and the models give plain recovery checks against the clocks instead, ``core_rst_n`` against ``cfg_clk`` too (1.712 ns at the slow corner). A top that drives the resets from another clock or asynchronously must bound or cut those arcs itself. The models have no removal arcs, since the functional mode holds the resets' hold false.
- the shift mode. ``scan_en`` and ``scan_mode`` have no arcs, and no model is written with both clocks at 50 ns.

Hand-off SDC
------------

The hand-off SDC holds the two clocks, 373 input and 236 output delays, the 6 exceptions, the functional case analysis, the derates, drivers and loads. It sources nothing and names no path and no corner's library. Read alone with the netlist and SPEF views and the kit's libraries, it loaded without a warning at both corners. At the slow corner, at which it is written, all 614 slacks compared (each port's worst setup and hold, each clock's, and each way across the crossings) are those of the project's SDC in the functional mode. At the fast corner the port budgets still count from the registers that the slow corner's clock arrivals chose, and the slacks differ from the project's SDC by up to 7.6 ps on ``core_clk`` inputs, 16.5 ps on ``core_clk`` outputs, 0.2 ps on ``cfg_clk`` ports and 36.9 ps on ``scan_out[19]``. Its port budgets name registers inside the block, so it needs the netlist view. A top that reads only the abstract and the Liberty models takes the clocks and budgets from the integration notes.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the abstract before the fix
     - ``VIEWS LAYOUT FAIL: 3 faults``
   * - the flow's ``6_final.v`` as the netlist
     - ``VIEWS NETLIST FAIL: 8 faults``, the four antenna diodes missing
   * - the netlist view less one flip-flop
     - ``VIEWS NETLIST FAIL: 7 faults``
   * - the slow model that an earlier ``make views`` wrote from run 021's layout
     - ``VIEWS TIMING FAIL: 582 faults``, largest -703.6 ps (``reg_req`` setup)
   * - both models read without the top's derate on the block
     - ``VIEWS TIMING FAIL: 472 faults``, largest -223.7 ps (``scan_out[18]`` latest output)
   * - ``constraints/brander_sem.sdc`` as the hand-off SDC
     - ``VIEWS TIMING FAIL: 2 faults``, it sources a file from a path
   * - an SDC written with both corners loaded
     - ``VIEWS TIMING FAIL: 190 faults``, each ``set_driving_cell`` names the slow library; at the slow corner 445 slacks differ from the project's SDC

Not checked
-----------

No top was routed to the pins, so the windows in the obstruction were judged by geometry alone. The models' clock tree path arcs, which the top balances against, were not compared with the flat clock arrivals. Flat timing was read in the router's timer with the project's scaled SPEF, as the models were written, and not with sign-off's own extraction. The shift mode and the typical corner have no model and were not read.
