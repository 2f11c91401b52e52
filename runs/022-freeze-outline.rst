022: the outline fixed at the freeze
====================================

The outline is now fixed at the RTL freeze, at 66% utilization by run 021's cells after routing in a 1.6:1 core: ``CORE_SIZE`` = 3433.44 2147.04 um, a die of 7,493,345 um², 4% smaller than run 021's. The floorplan script stopped on it, since with the sorters and the matrix fenced at 45% density the front sorter's fence was wider than its side of the back end at every 1.6:1 core narrower than 3,480 um. The compare fences are now sized to 48%, and the lane band's fence is then filled to 71%.

The layout was first built in a separate folder and judged at global route, then rebuilt from the committed files (commit 78d8a02) in the project's build folder; both gave the same final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 022
   * - core (um)
     - 3,504.96 x 2,192.40
     - 3,433.44 x 2,147.04
   * - utilization after routing
     - 63.3%
     - 65.8%
   * - cells after routing
     - 173,829
     - 172,464
   * - global route, tracks above the reserved share
     - 2,552
     - 1,961
   * - setup after routing, flow's terms (ns)
     - -0.265
     - -0.271
   * - setup after the repair, flow's terms (ns)
     - +0.083
     - +0.086
   * - worst stage of the lanes, sorters and matrix
     - 83.3%
     - 82.7% (into the back sorter)
   * - sign-off setup, slow corner (ns)
     - +0.058
     - +0.149
   * - sign-off hold, fast corner (ns)
     - +0.092
     - +0.077
   * - wire length (m)
     - 14.25
     - 13.80

The smaller core shortened the wires. The collector's long wire to the front builder is still the worst setup path, now at +0.149 ns. The repair after routing left hold at +0.077 ns in the flow's terms, short of its 0.1 ns aim, and sign-off read the same figure. The project's own checks all passed on this layout, and so did the whole sign-off:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 666 s
   PASS  ir           2 of 2 items passed, 2076 s
   PASS  rtl          7 of 7 items passed, 2146 s
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  mutants      2 of 2 items passed, 2536 s
   figures: bench_window_latency_cycles=32 bench_window_interval_cycles=16 synth_cells=1.3388e+05 die_area_um2=7.4933e+06 core_area_um2=7.3717e+06 cell_area_um2=3.2923e+06 wire_length_um=1.3798e+07 power_mw=219.68 period_ns=8 setup_slack_ns=0.14935 hold_slack_ns=0.077436 timed_endpoints=1.3369e+05 exceptions=10 excepted_endpoints=348 max_delays_ns=8 window_latency_spread_cycles=0
   SIGNOFF PASS brander_sem: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds this run's figures. The sign-off ran on the testbench as it stood before the register port's new reset case (see the testbench description, ``resets`` run); the bench, coverage, mutants and netlist simulation were run again on the new testbench afterwards and passed, with mutants caught at 29 of 30 and 19 of 20 (the register port's address load is now caught by the ``resets`` run).
