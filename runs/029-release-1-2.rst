029: release 1.2, a functional ECO on release 1.1's layout
==========================================================

Run 029 is ``make signoff DOC_RUN=029`` on a fresh clone of commit f7e6677 with an empty build folder, on 8 threads. The flow built release 1.1 from its own RTL, which ``eco/rtl_1_2.patch`` taken back from ``rtl/`` gives, and its final DEF was byte for byte run 027's (MD5 054152c8...), which the ECO stage checks before it starts. Synthesis of the RTL in ``rtl/``, the functional ECO (``make eco``), the whole sign-off of the patched layout in the ``func`` and ``shift`` modes with ``--record``, and the project's own checks followed. ``make views views_check lef_compare eco_timing`` and ``make pictures PICTURE_RUN=029`` ran afterwards in the same clone. The flow of release 1.1 took 6 minutes, the ECO to its GDS 2.5, the sign-off 33 and the checks 4, 46 minutes in all.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  frozen       7 of 7 items passed, 855 s
           note: clock_tree: frozen.except allows 38 changes
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  rtl          7 of 7 items passed, 1507 s
           note: not a full proof: 269 of 96340 compare points rest on 20000 random cycles (lane[0].u_lane.product_high_s6[10], ...)
   PASS  lvs          12 of 12 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS brander_sem: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. code-block:: text

   DUPLICATES PASS: 18 copies of 4 registers, every one driving loads, and 5 single registers in place of copies
   STAGE FIGURE PASS: worst stage uses 82.9% of the period (6.629 ns), limit 85%, 0 endpoints over
   CLOCK REPORT PASS: slow corner, every SRAM clock leads its flip-flops by 0.83 ns or more
   SCAN SHIFT PASS: 20 chains shift 1698 cycles with both clocks at 50 ns
   RESET X PASS: event_valid and reg_ack known in every cycle of 400 after reset, and the read was acknowledged
   EQUIVALENCE PASS: layout.v equals the RTL with scan_en held at 0
   FLOORPLAN CHECK PASS
   VIEWS LAYOUT PASS: 0 faults
   VIEWS NETLIST PASS: 0 faults
   VIEWS TIMING PASS: 0 faults
   LEF COMPARE PASS: brander_sem.lef equals release 1.1's, 5579 lines

The ``die_area_um2`` goal is met at 7,493,344.99 um², release 1.1's outline. The clone had no locked limits beside it, so its ``lock`` check had nothing to compare. The timing models came within 2.4 ps of flat timing of the netlist view at the slow corner and 1.3 ps at the fast corner, and each corner's hand-off SDC gave the project's 614 slacks within 0.5 ps.

The ECO
-------

``scripts/eco_patch.py`` found 33 registers that only the new netlist has (``u_reg_bridge.counter_q[4]`` and ``u_sample_input.slip_q``). It copied their fan-in cones, 136 cells, up to 21 nets of the layout (``sample_slot``, ``u_reg_bridge.cfg_addr_q`` and ``cfg_write_q``, ``u_sample_input.slot_q``), and wrote a patch of 45 cells at the inputs of the 32 bits of ``u_reg_bridge.rdata_q``. ``flow/eco_patch.tcl`` reported:

.. code-block:: text

   start: 173931 cells without fill
   patch: 33 registers, 181 cells, 32 register inputs rewired
   placement: 32 registers of u_reg_bridge round (1454.565, 880.422), 40.0 um from their first places
   placement: 1 registers of u_sample_input round (1566.769, 673.437), 40.0 um from their first places
   tree: clkbuf_leaf_1027_core_clk_eco on clknet_10_129_0_core_clk, 8 loads   (and eco1 to eco3, 8 loads each)
   tree: clkbuf_leaf_207_core_clk_eco on clknet_9_41__f_core_clk, 1 loads
   scan: chain 10 1625 + 9 flops   (chains 7 to 12: +1, +2, +8, +9, +9, +4)
   repair: 337 nets free, 174673 held
   routed, round 1: setup -0.031 ns, hold 0.089 ns
   routed, round 2: setup 0.121 ns, hold 0.089 ns

Besides the five copies of leaf clock buffers, nine copies of reset and scan enable buffers carry the new registers, eight at a time. The routed slacks are in the flow's terms, with the stage margin on the lanes, sorters and matrix. The first round of repair on the routed wires took the counter's carry path from -0.031 ns to positive slack, and the worst path after it is release 1.1's own.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 029
   * - cells added, removed and resized
     - at most 1,739 (1% of release 1.1's 173,920 routed cells)
     - 335 added (33 registers, 165 cells of the cones and the read patch, 124 repair buffers, 13 copies of tree buffers), none removed or resized
   * - start cells moved
     - none
     - none (``[frozen]`` placement)
   * - nets rerouted
     -
     - 635
   * - ports, pins, pin order, outline
     - unchanged
     - unchanged (``[frozen]``); the abstract equals release 1.1's (``make lef_compare``)
   * - clock tree
     - only the listed changes
     - 38 changes, all new sinks or copies named in ``frozen.except``
   * - longest scan chain
     -
     - 1,634 flip-flops (1,626 before); the shift simulation ran 1,698 cycles (1,690)

The picture (``doc/layout_eco.png``, ``make pictures``) shows the added cells over release 1.1's. The new registers and most of the patch lie round the register bridge, the slip flag's cone by the sample input at the south edge, and single repair buffers on the longer patch nets.

.. image:: ../doc/layout_eco.png
   :width: 480

Timing
------

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1 (run 027)
     - release 1.2 (run 029)
   * - worst setup, slow corner
     - +0.120 ns, ``u_assigner.decide_back_q[2]`` to ``fetch_q[6]``
     - +0.120 ns, the same path
   * - worst hold, fast corner
     - +0.068 ns, a scan connection in the window collector
     - +0.068 ns, the same path
   * - worst setup through the ECO's cells, slow corner
     -
     - +0.703 ns, ``u_sample_input.slip_q`` to ``u_reg_bridge.counter_q[4][15]``
   * - worst hold through the ECO's cells, fast corner
     -
     - +0.155 ns, ``lane[0].u_lane.u_fifo.entry_q[1][12]`` to ``u_reg_bridge.counter_q[4][28]`` (scan input)

The paths through the ECO's cells come from ``make eco_timing``, which times the flow's extraction with its capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales its own. Sign-off's own worst paths did not change, so the ECO lost no margin. Power on the workload rose from 217.6 to 217.9 mW, and the static drop stayed at 0.085% (VDD) and 0.044% (VSS).

Run 028
-------

Run 028 was the same command on commit acef7b4. It built the same layout, with an ECO report equal line for line and the same sign-off figures, and failed only ``gatesim``: the ``slot_slips`` run failed on both netlists from every start.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 649 s
           fail final/test=slot_slips: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors in test slot_slips,
             after: [11720000] error: unexpected word 8c80000000000534 while no record may leave

The netlist simulations start their memories random. After the first slip the lanes read channels whose history was never written, and they sent records, which the run had forbidden. The interface leaves the lanes' output after a slip unspecified, so commit f7e6677 lets the run take those words without comparing them and check only the counter. A first attempt at run 028 was void, because the machine's disk filled during its sign-off.

Failed or not kept
------------------

The ECO stage was developed on run 027's database in the working checkout, with sign-off checks run one by one (``--only``). These trials failed before the stage took its present form:

- A new register's output kept its name from the new netlist, which release 1.1's netlist used for another net, so the patch joined two drivers. The patch now names new nets afresh and stops on a name that the layout holds.
- Sign-off's equivalence check failed ``u_reg_bridge.rdata_q[0]`` while the patch forced the cleared ``ID`` bit to 0 at address 0x000, since the check takes the lanes' and the calibrator's read registers as free.
- ``frozen`` failed on an ``except`` entry for fill cells, which the check does not count.
- ``electrical`` failed the ports' buffer rule while the slot check read ``sample_slot`` ahead of the input buffers.
- Legalizing the new registers one by one scattered them over up to 300 um, and a first layout with them packed and their bits in column order missed setup by 0.159 ns in the project's timing of the routed layout. Single copies of clock buffers on different clock levels, scan wires to far chains (0.23 pF on a counter bit) and the placement's optimistic wire estimate each cost part of it. A trial that synthesized the new RTL with a late derate of 1.35 in place of 1.10 shortened the carry path from 28 to 21 cells but routed worse (-0.401 ns in the flow's terms), and was not kept.

The integration notes' review of run 029 found that the slip flag, which compares ``sample_slot`` at the input buffers, lies about 670 um from the pins: the sample bus's worst setup slack fell from +1.954 to +1.015 ns, still within its budget, and the ``sample_slot`` setup arc of the timing models moved by about 1.5 ns at the slow corner. The SRAM clock pins' arrivals moved by up to 5 ps.

Not run: the kit's extra DRC rules and the density rules on release 1.2's GDS.

Continuous integration (``.ci/run``) passed on a fresh clone of f7e6677 with an empty HOME: 6 passed, 0 failed, in 17.6 minutes.
