018: second whole sign-off
==========================

Run 017's layout was rebuilt from the RTL in an empty build folder (9 minutes 39 seconds to GDS on 4 threads, the same layout figure for figure) and signed off. Structure, equivalence with the synthesized netlist, simulation of the final netlist, electrical limits and power now pass. Sign-off's run was ended by the machine's memory (the kernel stopped it at 14.9 GB while KLayout and Magic ran DRC and LVS beside a flow run), so IR drop, DRC, LVS, the RTL comparison and the goals have no verdict from this run.

.. code-block:: text

   FAIL  crossings    fail qualified/u_reg_port.addr_q: u_cfg_reset_sync.u_sync.stage2_q: matches no crossing that an earlier entry has not taken
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.25237 ns (at least 0), u_collector.capture_energy_q[101]$_DFF_P_/Q to u_builder_front.scan1_q[95]$_DFF_P_/D; 4 of 62303 endpoints miss, by 0.5475 ns in all

The crossing from the cfg_clk reset synchroniser had come from the scan outputs' name clash of run 016 and no longer exists; the entry now names the held data alone, and the crossings check passes with it.

All four misses start at one register. ``u_collector.capture_energy_q[101]`` (strip 5, a front strip) stood at (3,378, 1,752) um, on the east side, and its buffer drove a net of 2.4 mm to the front builder. Timed on sign-off's own parasitics, the router's timer read that net's far end with a slew well under sign-off's, and the ``sg13g2_a21oi_1`` there took 0.88 ns in the flow against 1.49 ns at sign-off:

.. code-block:: text

      4  596.4065    0.7301    0.3869    3.2485 ^ rebuffer311720/X (sg13g2_buf_4)
      2    9.2057    0.3331    1.4853    4.7338 v remap261097/Y (sg13g2_a21oi_1)

The fix, in run 019: wires longer than 800 um get repeaters after placement, and the repair after routing aims at 0.2 ns.

.. list-table::
   :header-rows: 1

   * - stages ending in
     - run 016
     - run 018
   * - lanes
     - 82.9%
     - 83.6%
   * - sorters
     - 88.8%
     - 84.1%
   * - matrix
     - 89.7%
     - 86.6%
