024: clean sign-off of the release
==================================

Run 024 is ``make signoff DOC_RUN=024`` on a fresh clone of commit 1debec4 with an empty build folder: synthesis to GDS, the whole sign-off in the ``func`` and ``shift`` modes with ``--record``, and the project's own checks. ``make unit_sizes``, ``make pictures``, ``make views`` and ``make views_check`` followed in the same clone. The RTL is the frozen one (73d962f), and the flow's files are those of run 022. The final DEF came out byte for byte the same as run 022's (MD5 1bad2a7a...), so every figure of run 022 stands, and the sign-off read the same figures.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 650 s
   PASS  ir           2 of 2 items passed, 1299 s
   PASS  rtl          7 of 7 items passed, 1554 s
   PASS  mutants      2 of 2 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  lvs          12 of 12 items passed, 2079 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_window_latency_cycles=32 bench_window_interval_cycles=16 synth_cells=1.3388e+05 die_area_um2=7.4933e+06 core_area_um2=7.3717e+06 cell_area_um2=3.2923e+06 wire_length_um=1.3798e+07 power_mw=219.68 period_ns=8 setup_slack_ns=0.14935 hold_slack_ns=0.077436 timed_endpoints=1.3369e+05 exceptions=10 excepted_endpoints=348 max_delays_ns=8 window_latency_spread_cycles=0
   SIGNOFF PASS brander_sem: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``die_area_um2`` goal of the specification's limits (at most 7,493,345 um²) is met at 7,493,344.99 um². The clone has no copy of the locked limits beside it, so its ``lock`` check had nothing to compare. The same check passed on the project's own checkout at the same commit (``signoff run ... --only lock``, 2 of 2 items). The project's checks all passed:

.. code-block:: text

   DUPLICATES PASS: 58 copies of 9 registers, every one driving loads
   STAGE FIGURE PASS: worst stage uses 82.7% of the period (6.615 ns), limit 85%, 0 endpoints over
   CLOCK REPORT PASS: slow corner, every SRAM clock leads its flip-flops by 0.83 ns or more
   SCAN SHIFT PASS: 20 chains shift 1709 cycles with both clocks at 50 ns
   RESET X PASS: event_valid and reg_ack known in every cycle of 400 after reset, and the read was acknowledged
   EQUIVALENCE PASS: layout.v equals the RTL with scan_en held at 0
   FLOORPLAN CHECK PASS
   VIEWS LAYOUT PASS: 0 faults
   VIEWS NETLIST PASS: 0 faults
   VIEWS TIMING PASS: 0 faults

The flow took 7 minutes, the sign-off 35 and the checks 9, on 8 threads each. The margins are those of run 022, as the layout is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 024
   * - setup, slow corner (ns)
     - +0.149
     - +0.149
   * - hold, fast corner (ns)
     - +0.077
     - +0.077
   * - static drop, VDD and VSS
     - 0.056%, 0.043%
     - 0.056%, 0.043%
   * - worst stage of the lanes, sorters and matrix
     - 82.7%
     - 82.7%
   * - power on the workload, typical corner
     - 219.7 mW
     - 219.7 mW
   * - rtl compare points on random cycles
     - 269 of 98,299
     - 272 of 98,299

The rtl check draws its random cycles anew on every run, so the count of points that rest on them moved by three.

Run 023, the clean rebuild of commit 317bce4 that came before, gave the same final DEF and passed the project's checks. Its sign-off was stopped by the machine's memory twice, once with the DRC run of the kit's extra rules and other work beside it, and then by hand, since later commits had changed the checks. The extra rules' DRC run was itself stopped by the machine's memory twice beside the sign-off, so it runs alone on this run's GDS (see the README). The hand-off views were read back first from run 023's database (run 023's record), and again from this run's, with the same figures. The single hand-off SDC, written at the slow corner, left port slacks at the fast corner up to 36.9 ps away from the block's own constraints, because its port budgets counted from the slow corner's clock arrivals. The view writer now writes an SDC for each corner in a session of its own (commit 8d30e50), and the read-back judges both corners. The views were written again from a fresh clone of commit 85cc15a with this run's flow results, and ``make views_check`` passed in 2 minutes:

.. code-block:: text

   clock core_clk 8 ns, clock cfg_clk 50 ns; 614 slacks compared, 0 differ by over 0.5 ps, largest +0.0 ps (cfg_rst_n setup)
   clock core_clk 8 ns, clock cfg_clk 50 ns; 614 slacks compared, 0 differ by over 0.5 ps, largest +0.0 ps (cfg_rst_n setup)
   VIEWS TIMING PASS: 0 faults

The slow-corner SDC read at the fast corner, as before the change, fails the same comparison with 446 slacks off.

Continuous integration (``.ci/run``) passed on a fresh clone of commit 1debec4 with an empty home folder in 18.6 minutes (``ci: 6 passed, 0 failed``). The commits after it change the views' rules and scripts, which the script's targets do not use, and documents.

The kit's extra DRC rules were run on this run's GDS on their own: the sign-off's DRC check on three cores, with the configuration that ``make extra_drc`` writes (``extra_rules = true``) and its files pointing at copies of this run's GDS, DEF and netlist. Every group gave no marker. The whole check took 2 hours 41 minutes, and the group of well, active and fill rules 2 hours 29 minutes on one core, in at most 10.3 GB. The check passed on the database comparison (no shape or cell of the database missing from the GDS) and on 862 rules. Density was not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9641 s
