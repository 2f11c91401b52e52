060: release 1.4, lane values at each strip's restart and cal_ram's drivers reset at clock edges
===============================================================================================

Run 060 is ``make signoff DOC_RUN=060`` on a fresh clone of commit d600e7c with an empty build folder, on 8 threads. It builds the RTL of commits 9d476fa and d600e7c (review R20 and R21) through release 1.3's flow, unchanged, from synthesis to GDS in about 12 minutes, followed by the whole sign-off in the ``func`` and ``shift`` modes and the project's own checks, 94 minutes in all. For part of its time the run shared the machine with path reports on run 058's layout and its own.

Two runs came before it. Run 058 built 9d476fa's RTL, before one of its expressions was named, in a second checkout and passed the whole sign-off and the project's checks with release 1.3's testbench. Its mutant check left ``lane[0].u_lane.rise_flat_earlier_q[0]`` inverted as a survivor, even with the first version of the new sweeps, whose impulse left a[n-R-F] at zero on the flat-top sample. The ``rise_flat`` sweep now runs on lane 0 with DELAY 5, five samples after the impulse, and the mutant is caught. Run 059, the release run of commit d6e9422, built the same final DEF as run 058 (MD5 8e6cecc4...) and was stopped in its sign-off, because run 058's layout, timed with the clear pins' arcs that sign-off leaves out, showed the clocked reset reaching ``cal_ram``'s enable 0.37 ns and its address 1.01 ns after the macro's setup time at the next edge. Commit d600e7c takes the enable low by the clocked reset itself.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1516 s
   PASS  slack        39 of 39 items passed, 1549 s
   PASS  power        4 of 4 items passed, 2341 s
   PASS  gatesim      24 of 24 items passed, 2805 s
   PASS  ir           2 of 2 items passed, 3428 s
   PASS  routing      6 of 6 items passed, 3467 s
   PASS  lvs          12 of 12 items passed, 3967 s
   PASS  mutants      2 of 2 items passed, 3996 s
   PASS  rtl          7 of 7 items passed, 4005 s
   PASS  drc          3 of 3 items passed, 4128 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS brander_sem: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. code-block:: text

   DUPLICATES PASS: 18 copies of 4 registers, every one driving loads, and 5 single registers in place of copies
   STAGE FIGURE PASS: worst stage uses 81.9% of the period (6.550 ns), limit 85%, 0 endpoints over
   SPARE CHECK PASS: 104 groups, 2392 cells, 32833 um2, 0.96% of the standard-cell area, worst distance 177.5 um
   CLOCK REPORT PASS: slow corner, every SRAM clock leads its flip-flops by 0.83 ns or more
   SCAN SHIFT PASS: 20 chains shift 1715 cycles with both clocks at 50 ns
   RESET X PASS: event_valid and reg_ack known in every cycle of 400 after reset, and the read was acknowledged
   EQUIVALENCE PASS: layout.v equals the RTL with scan_en held at 0
   FLOORPLAN CHECK PASS (utilization 67.7% with spares, 67.2% without)

The other 17 sign-off groups passed as well; the excerpt keeps the slowest. The clone had no locked limits beside it, and on the project's checkout ``lock`` passed (2 of 2 items). The mutant check caught 29 of 30 and 19 of 20 in control logic, with one mutant of each draw proved equal; the two survivors are release 1.3's, which ``make mutant_proofs`` proves equal to the RTL on this RTL too. The comparison of the routed netlist with the RTL left 273 of 97,693 points to 20,000 random cycles, the lanes' ``product_high_s6`` bits as before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 056)
     - run 058
     - run 060
   * - flip-flops at synthesis
     - 30,994
     - 31,445
     - 31,445
   * - cells after routing, spares included
     - 181,065
     - 183,041
     - 184,208
   * - cell area after routing
     - 3,366,648 um²
     - 3,431,087 um²
     - 3,432,183 um²
   * - utilization, floorplan check
     - 66.8% (66.3% without spares)
     - 67.6% (67.2%)
     - 67.7% (67.2%)
   * - setup, slow corner
     - +0.391 ns
     - +0.437 ns
     - +0.592 ns
   * - hold, fast corner
     - +0.150 ns
     - +0.149 ns
     - +0.149 ns
   * - worst stage
     - 82.4%
     - 81.3%
     - 81.9%
   * - global route over the reserves
     - 7 tracks on 7 edges
     - 18 tracks on 16 edges
     - 26 tracks on 25 edges
   * - static IR drop, VDD and VSS
     - 0.727%, 0.705%
     - 0.657% (worst rail)
     - 0.677%, 0.669%
   * - power on the workload, typical corner
     - 217.6 mW
     - 219.3 mW
     - 219.8 mW
   * - wire length
     - 13.70 m
     - 14.43 m
     - 14.54 m

Setup and hold
--------------

The worst setup path at the slow corner runs in the pair assigner's divider, from ``u_assigner.divide2_q[90]`` to ``word_q[82]`` (+0.592 ns). Hold at the fast corner is +0.149 ns, on a scan connection from ``u_assigner.back_upper_q[218]`` into the collector's ``entry[54].energy_q[6]``. The worst data slew is 0.807 ns at the slow corner. Power on the workload is 219.8 mW at the typical corner over 220.9 us of simulation, where run 058 took 241.5 us with release 1.3's bench, since the case's register writes are now made back to back. In the ``shift`` mode the worst data setup is +4.528 ns at the slow corner, into ``u_reg_bridge.cmd_addr_q[1]``, and the core reset's recovery at its synchronizers +3.911 ns, as in the ``func`` mode. The 870 flip-flops on the clocked reset meet recovery by +2.184 ns at the slow corner. The sample bus has +1.730 ns on ``sample_data[10]``, ``sample_slot`` +2.356 ns, ``time_sync`` +2.702 ns and ``event_ready`` +0.654 ns. In the flow's terms the repair after routing ended at +0.208 ns.

The clocked reset at cal_ram
----------------------------

Sign-off times the path from the clocked reset through the AND gate to ``cal_ram``'s enable at +1.549 ns, so the enable is low from the cycle in which the reset is asserted. ``make reset_paths`` times the same layout with the preset and clear arcs as well:

.. code-block:: text

   clear arcs 0: A_MEN
   u_calibrator.u_cal_ram.u_macro/A_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    8.42    6.87    1.55 (MET)
   clear arcs 1: A_MEN
   u_calibrator.u_cal_ram.u_macro/A_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    8.32    9.53   -1.21 (VIOLATED)
   clear arcs 1: A_WEN
   u_calibrator.u_cal_ram.u_macro/A_WEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    8.35    6.08    2.28 (MET)
   clear arcs 1: A_ADDR*
   u_calibrator.u_cal_ram.u_macro/A_ADDR[0] (RM_IHPSG13_1P_256x32_c2_bm_bist)    9.48   12.05   -2.57 (VIOLATED)

The late enable path runs through the FIFO clears into the gate's other input, while the low reset holds the gate's output low, and the address settles while the macro is idle. The report was run after the sign-off in the clone, with the report's script and rule copied in from commits 775bb62 and 0734c60. On run 058's layout, without the gate, it gave -0.37 ns to the enable and -1.01 ns to the address, and no timed path without the arcs.

Global route
------------

The global route ended with 26 tracks over the reserves on 25 gcell edges (run 058: 18 on 16), one or two tracks on each edge of a column at x 1,930 to 1,951 um from y 1,433 to 1,735 um in the match matrix and the rest at the event RAMs' inner corners, and 3.9% of the die above what detailed routing can fill. Detailed routing left no marker. The residues moved with the placement of the new cells; no run tried to remove them.

.. code-block:: text

   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2448.0, 1411.2) (2476.8, 1440.0) um: 116% of what detailed routing can fill; 3.9% of the die is above 100%.

Views
-----

``make views views_check lef_compare`` ran in the clone after the sign-off and passed. The layout and netlist read-backs found no fault, each corner's hand-off SDC gave the project's 614 slacks within 0.5 ps, and the abstract equals release 1.2's in outline, pins and obstructions (3,366 lines), with 1,461 antenna lines differing. The timing models came within 4.4 ps of flat timing at the slow corner (``scan_out[19]``) and within 2.9 ps at the fast one (``event_data[35]``), against the 5 ps allowed. The ``cfg_clk`` outputs read back within 3.2 ps at the slow corner.

.. code-block:: text

   VIEWS LAYOUT PASS: 0 faults
   VIEWS NETLIST PASS: 0 faults
   VIEWS TIMING PASS: 0 faults
   LEF COMPARE PASS: brander_sem.lef equals release 1.2's in outline, pins and obstructions, 3366 lines; 1461 antenna lines differ

Not run on this layout: the kit's extra DRC rules, the density rules (no metal fill is drawn) and a chip top.
