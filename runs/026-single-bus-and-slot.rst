026: the register bus and slot index without copies, first sign-off
===================================================================

Run 026 is ``make signoff`` on a fresh clone of commit ebc95ad with an empty build folder. The RTL lost the register bus and slot index copies that run 025 found unneeded, and the lane band is fixed at release 1.0's height (``LANE_BAND``), since a height derived again from the new netlist left the back sorter's fence 3.8 um wider than its side. Synthesis gave 133,208 cells and 30,961 flip-flops, 677 cells and 364 flip-flops fewer than release 1.0. After routing the layout holds 173,920 cells with 3,287,930 um² of cell area, 4,354 um² less than run 024, though 1,456 cells more. The duplicates report counts 222 buffers and inverters behind the single bus and slot registers, 192 of them made by the flow's repair. Where the other added cells lie was not traced.

The flow took 7 minutes on 8 threads. Its repair after routing left +0.121 ns of setup in its own terms. The sign-off failed on one endpoint and passed every other check:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 531 s
           fail setup/func/slow_1p08V_125C: -0.054615 ns (at least 0), u_collector.capture_match_shift_q[4]$_DFF_P_/Q to u_builder_front.low_q[177]$_DFF_P_/D; 1 of 62615 endpoints miss, by 0.05461 ns in all
   PASS  rtl          7 of 7 items passed, 1599 s
           note: not a full proof: 272 of 96241 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1708 s
   SIGNOFF FAIL brander_sem (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks all passed on this layout, the stage figure at 82.9% (into the matrix) and the duplicates report with 18 copies of 4 registers and 5 single registers in place of copies.

The failing path carries the match shift from the collector's captured configuration to the bound units of the front builder. Three of its stages are slow in sign-off's timer: a size-4 buffer that drives 395 fF of the shift bit's tree across the back end, a size-1 inverter behind it (1.08 ns), and the size-1 NOR gate that drives the last 67 fF into ``low_q[177]`` (0.71 ns). The flow's timer read +0.164 ns on the same endpoint with the same scaled extraction, so the flow's repair, which aims at 0.2 ns, had no reason to touch it. Four more paths had less than 0.1 ns: three from the same shift bit, and ``u_collector.capture_hit_q[25]`` to ``u_assigner.front_upper_q[240]`` (+0.011 ns), whose size-1 gates take up to 1.87 ns a stage on the long wire from the collector to the assigner.

The fix is an ECO step in the repair after routing (commit d0e2081): ``scripts/eco_sizes.py`` read the sign-off's setup reports and listed every stage of 0.3 ns or more on a path with less than 0.1 ns, one drive size up or two from 0.8 ns, 13 cells in all, in ``flow/eco_sizes.tcl``. The repair takes them up in size before its legalization and incremental route. On this run's database with the step added, sign-off's slack and electrical checks passed, with +0.120 ns of setup at the slow corner and +0.068 ns of hold at the fast corner. Run 027 is the clean rebuild with the step.

The cell list names the flow's own repair buffers, whose names follow the thread count: the same flow on 7 threads gave another layout, and the step stopped there at its first cell (``eco sizes: max_cap224868 is not a sg13g2_buf_1``). The flow must run on 8 threads, as ``THREADS`` sets by default.
