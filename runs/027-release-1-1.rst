027: clean sign-off of release 1.1
==================================

Run 027 is ``make signoff DOC_RUN=027`` on a fresh clone of commit d0e2081 with an empty build folder: synthesis to GDS on 8 threads, the whole sign-off in the ``func`` and ``shift`` modes with ``--record``, and the project's own checks. ``make views`` and ``make views_check`` followed in the same clone. The RTL is release 1.0's without the register bus and slot index copies (commit ebc95ad, run 025), and the repair after routing takes the 13 cells that run 026's sign-off found slow one or two sizes up. The final DEF is byte for byte that of the same flow run in the working checkout on run 026's database (MD5 054152c8...).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 561 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  rtl          7 of 7 items passed, 1456 s
           note: not a full proof: 272 of 96241 compare points rest on 20000 random cycles (lane[0].u_lane.product_high_s6[10], ...)
   PASS  mutants      2 of 2 items passed, 1759 s
   PASS  lvs          12 of 12 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 1987 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS brander_sem: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``die_area_um2`` goal is met at 7,493,344.99 um², the outline of the RTL freeze. The clone has no copy of the locked limits beside it, so its ``lock`` check had nothing to compare. The same check passed on the project's checkout at d0e2081 (3 of 3 items), with every testbench file as released in 1.0. The project's checks all passed:

.. code-block:: text

   DUPLICATES PASS: 18 copies of 4 registers, every one driving loads, and 5 single registers in place of copies
   STAGE FIGURE PASS: worst stage uses 82.9% of the period (6.629 ns), limit 85%, 0 endpoints over
   CLOCK REPORT PASS: slow corner, every SRAM clock leads its flip-flops by 0.83 ns or more
   SCAN SHIFT PASS: 20 chains shift 1690 cycles with both clocks at 50 ns
   RESET X PASS: event_valid and reg_ack known in every cycle of 400 after reset, and the read was acknowledged
   EQUIVALENCE PASS: layout.v equals the RTL with scan_en held at 0
   FLOORPLAN CHECK PASS

The flow took 7 minutes, the sign-off 33 and the checks 3, 42.5 minutes in all.

.. list-table::
   :header-rows: 1

   * - figure
     - run 024 (release 1.0)
     - run 026
     - run 027 (release 1.1)
   * - cells at synthesis
     - 133,885
     - 133,208
     - 133,208
   * - cells after routing
     - 172,464
     - 173,920
     - 173,920
   * - cell area after routing
     - 3,292,284 um²
     - 3,287,930 um²
     - 3,287,998 um²
   * - utilization after routing
     - 65.8%
     - 65.7%
     - 65.7%
   * - setup, slow corner (ns)
     - +0.149
     - -0.055
     - +0.120
   * - hold, fast corner (ns)
     - +0.077
     - +0.068
     - +0.068
   * - worst stage of the lanes, sorters and matrix
     - 82.7%
     - 82.9%
     - 82.9%
   * - static drop, VDD and VSS
     - 0.056%, 0.043%
     - 0.085%, 0.044%
     - 0.085%, 0.044%
   * - power on the workload, typical corner
     - 219.7 mW
     - 217.6 mW
     - 217.6 mW
   * - rtl compare points on random cycles
     - 272 of 98,299
     - 272 of 96,241
     - 272 of 96,241

Both margins are smaller than release 1.0's. The worst setup path runs inside the pair assigner, from ``decide_back_q[2]`` to ``fetch_q[6]`` (+0.120 ns). A size-1 inverter on it (``rebuffer253083``) drives 231 fF at a 1.45 ns slew and takes 1.09 ns, the same kind of stage as run 026's miss. The ECO step left it, because it only takes paths under 0.1 ns, and the path had more slack than that in run 026. The worst hold path is a scan connection in the window collector, from ``entry[5].energy_q[4]`` to the scan input of ``capture_energy_q[103]`` (+0.068 ns at the fast corner), where the capture register's clock comes 0.15 ns after the entry's through its own clock gate. The flow's own timer read 0.101 ns there, which met its hold margin. Release 1.0's worst hold (+0.077 ns) was of the same kind. No path that the ECO step touched is among the five worst of either check.

The static drop on VDD rose from 0.056% to 0.085%, at a clock-tree leaf buffer near the middle of the back end. It stays far under the 3% share.

The hand-off views were written from this run's database in the same clone (``make views``, one session for each corner) and read back with no fault in 41 seconds together (``make views_check``):

.. code-block:: text

   slow corner: differences in ps; largest at a port +2.4 ps (reg_rdata[3] latest output against cfg_clk)
   fast corner: differences in ps; largest at a port +1.3 ps (reg_rdata[11] latest output against cfg_clk)
   clock core_clk 8 ns, clock cfg_clk 50 ns; 614 slacks compared, 0 differ by over 0.5 ps, largest +0.0 ps (cfg_rst_n setup)
   VIEWS LAYOUT PASS: 0 faults
   VIEWS NETLIST PASS: 0 faults
   VIEWS TIMING PASS: 0 faults

The scan chains hold 85 ``cfg_clk`` flip-flops in chain 0 and 1,625 or 1,626 ``core_clk`` flip-flops in each of chains 1 to 19, 30,961 in all, and the longest shifts in 1,626 cycles. Chain 0 now begins at the first stage of a reset synchronizer, so sign-off counts 81 ``cfg_clk`` port registers where release 1.0 had 80. The crossings check passed, as chains that end on a synchronizer's first stage are what it refuses.

Continuous integration (``.ci/run``) passed on a fresh clone of commit 8e7f7d5 with an empty home folder in 14.4 minutes (``ci: 6 passed, 0 failed``). Its routed database was byte for byte run 027's.

The kit's extra DRC rules were run on this run's GDS on their own, in the same clone (``make extra_drc``: the sign-off's DRC check on three cores with ``extra_rules = true``). Every group gave no marker, on the database comparison and on 862 rules. The check took 2 hours 19 minutes, and the group of well, active and fill rules 2 hours 11 minutes on one core. Density was not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8352 s
