016: first whole sign-off
=========================

Run 015's layout was rebuilt from the RTL in an empty build folder with ``make signoff``. The rebuild gave the same layout, figure for figure, in 7.5 minutes from synthesis to GDS on 8 threads, and sign-off then ran whole on it. What failed:

.. code-block:: text

   FAIL  structure    fail drivers: 20 nets with drivers that can fight ... scan_out[0], scan_out[10] ...
   FAIL  crossings    fail unlisted/func: 86 crossings with no [[crossing]] entry
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew281926/X 304 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.17189 ns, u_assigner.decide_front_q[2]$_DFF_P_/Q to u_assigner.fetch_q[127]$_DFF_P_/D
   FAIL  gatesim      fail final/test=workload: ... mismatch at word 0: expected 8c0000000000005c, received 880000000000005c
   FAIL  equiv        fail registers: 468 of 30805 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail registers: 1589 of 30746 registers' next states differ from the RTL

Placement, grid, antennas, clocks, constraints, exceptions, parasitics, routing and LVS passed.

**Scan outputs.** The final netlist that sign-off writes from the DEF had an inner net named ``scan_out[10]``, the Q of ``lane[7].u_lane.held_data_q[4]``, beside the port of that name. Synthesis had put a buffer on each scan output, global placement removed those buffers and left the port's net name on the first stitch's last flip-flop, and the second stitch moved the port away from it. Written as Verilog, the two became one signal with two drivers, which is the structure failure, and the 20 corrupted nets are what broke the final netlist's simulation and both equivalence checks. The flow's own netlist, where the names do not meet, was proved equal to the RTL by the equivalence checker. The stitch now renames a net that keeps a scan output's name once the port leaves it.

**Slack.** With sign-off's parasitics read into the router's timer, the paths read as sign-off reads them: -0.174 ns on the assigner's path and -0.479 ns on the matrix's longest stage in the flow's terms, against +0.008 ns with the flow's own extraction. Sign-off times the slow corner at 1.12 times the nominal capacitance, and the flow had timed at 1.0: the net out of ``u_matrix._40125_`` carried 0.103 pF in the flow and 0.115 pF at sign-off, and the ``sg13g2_nand4_1`` driving it took 1.689 ns in place of 1.546 ns. The flow now extracts, writes a copy of the SPEF file with the capacitance scaled for each corner (1.12 slow, 0.88 fast) and times on those, which agrees with sign-off within 0.05 ns. The repairs before routing aim at 0.3 ns of setup slack and at 12% of headroom on load and slew.

**Stages.** On sign-off's timing at the slow corner the worst stage of each group was:

.. list-table::
   :header-rows: 1

   * - stages ending in
     - setup slack (ns)
     - share of the period
     - worst stage
   * - lanes
     - 1.372
     - 82.9%
     - ``lane[7]`` history RAM to ``read_data_q[31]``
   * - sorters
     - 0.900
     - 88.8%
     - ``u_builder_front.sum_q[98]`` to ``u_sorter_front.beats_q[3]``
   * - matrix
     - 0.822
     - 89.7%
     - ``u_matrix.test_half[0].front_met_q[94]`` to ``u_matrix.sorted_q[165]``

**Crossings.** The register port's request and acknowledge synchronisers, the data that they qualify and the two resets' synchronisers were listed in the sign-off configuration.

Power and IR drop could not run, since the workload fails on the final netlist; they wait for the next layout.
