Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone. Each finding below has the case that failed, its severity, the fix now in the specification, and the test or run that covers it. A second review of the plan added four cases (R1 to R4). R5 is the requirement that release 1.0 left open, R6 a finding on release 1.1's interface, R7 to R14 the findings on release 1.2's layout and records that release 1.3 answers, R15 and R16 findings on release 1.3's first release run (run 040), R17 to R19 findings on its second (run 046), and R20 and R21 findings on release 1.3's RTL. The tests named here are runs of the top-level testbench (``+test=NAME``), self-tests of the reference model (``model/test_model.py``), or flow runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - The warm-up wrote real first differences while holding p at zero, so p was released short of the stored values' sum and s drifted by that amount every sample, wrapping 2^32 within about 29 ms.
     - serious
     - Each channel restarts from a zero history: reads of x and a from before the restart are masked to zero by the channel's restart count, p and s start at zero, and triggers are blocked for 64 samples. The output is then an exact FIR of the last 2R+F samples.
     - model self-test of the FIR property; ``warmup_tail``; ``resets`` (core reset mid-run, then quiet baseline with no trigger)
   * - DR2
     - With R = 16 and M = 390 a 1,000 keV pulse gives s = 6,256,000, and the Q2.14 gain needed (1.6e-4) is 2.6 LSB, so calibrated energies are off by up to 24%.
     - serious
     - A shift k for each range: amplitude = s >>> k, rounded half up, clamped to 0 and 18 bits.
     - ``range`` (energies across R, M and k, full scale)
   * - DR3
     - With the stream stopped and uneven windows, a dropped window let the next record go to the memory of the window before it, so records left out of order or the reader waited for ever.
     - serious
     - The alternation moves only when a window is accepted; the reader alternates in window order.
     - ``backpressure`` (drops with uneven pair counts, order and window-dropped flag)
   * - DR4
     - A write acknowledged in the core just before a core reset could raise ``reg_ack`` inside the reset for a write the reset undid, and read data could change under a high ``reg_ack``.
     - serious
     - The core reset is brought into ``cfg_clk``; while it is seen, ``reg_ack`` cannot rise and the acknowledge synchronizer is held clear. The request is served after the reset. Read data is held in a ``cfg_clk`` register before ``reg_ack`` rises.
     - ``resets`` (core reset at each offset around a write and a read, access in the first cycle after each reset)
   * - DR5
     - Four history RAMs and a 100 um corridor need 2,842 um, and the core width sqrt(1.6 x area / 0.66) leaves 94 um at 2.0 mm2 of cells and no room at a smaller CLUSTERS.
     - serious
     - The fit condition (core about 2,950 um wide) is checked from the measured area, with three RAMs to a row as the fallback, before the outline is frozen.
     - floorplan run in ``runs/`` (width, arrangement, overflow)
   * - DR6
     - The lanes' flip-flops alone take 0.71 mm2; a 520 um lane band would be 73% full before tree and repair.
     - serious
     - Lane band about 680 um and back end about 715 um, set again from the measured placement. The band was fixed at 752.22 um, release 1.0's height, for release 1.1.
     - floorplan run in ``runs/`` (band density, congestion map)
   * - DR7
     - A history RAM read at the slow corner takes 7.29 ns with derate and setup, 91% of the period, and the plan had exempted SRAM stages from the 85% rule.
     - moderate
     - SRAM stages count. SRAM clock pins lead the registers around them by at least 0.83 ns (about 1.0 ns planned), which also covers the 1.03 ns input hold.
     - clock-tree and routed runs, stage script
   * - DR8
     - Cluster sums saturated at 20 bits before sorting: clusters of 1,100,000 and 1,600,000 keV tied and a 500,000 keV mismatch passed; fractions were wrong or wrapped to 0.
     - moderate
     - 25-bit sums through sort, bounds, matrix and fraction; only the pair word saturates, with a flag; the fraction is clamped to 63 and 0 for a single strip or zero sum.
     - ``clusters``; model self-tests
   * - DR9
     - A 14-bit operand for b = a[n] - a[n-R-F] wraps a 10,000-code pulse to -6,384.
     - moderate
     - 16-bit signed b times 12-bit M.
     - ``range`` (full-scale pulses in both ranges)
   * - DR10
     - An 8-entry sorter fed in strip order drops the two largest of ten clusters.
     - moderate
     - Each sorter ranks all 16 possible clusters and keeps the first CLUSTERS. With CLUSTERS = 16 no window overflows.
     - ``clusters`` (16 clusters a side, no overflow flag)
   * - DR11
     - The fanout limit of 8 on clock, scan enable and reset nets adds about 10,000 cells at 25,000 flip-flops, against 4,000 allowed, so an outline from synthesized area reaches 72% utilization.
     - moderate
     - About 16,000 cells allowed after placement; the outline is set from a trial run's area after the tree and repair.
     - cell counts at each stage in ``runs/``
   * - DR12
     - Windows every 16 cycles with 16 pairs and an always-ready stream: the reader yields to the writer, and windows are accepted only every 24 to 27 cycles.
     - moderate
     - The sustained limit is 14 pairs a window at W = 16; fuller windows are buffered and dropped whole when the buffer is full.
     - ``workload`` (interval figure, 16.0 cycles); ``backpressure`` (the ``full_windows`` case, a hit every cycle and 8 pairs a window, the most the pins can give, on a ready and then a stalled stream: drop rule). A window of 15 or 16 pairs cannot reach the pairing from the pins at W = 16.
   * - R1
     - With R = 16, F = 16 and M = 400, a shaping write during a 5,000-count tail left s offset by 32 x (-80,000) after the tail decayed (the channel rested at -399 counts) until the next warm-up, because the x history was kept while a was zeroed.
     - serious
     - Same fix as DR1: x and a reads from before the restart are masked, so no history from before a restart reaches p or s.
     - model self-test of the FIR property; ``warmup_tail``
   * - R2
     - A small amplitude with a negative offset gave -2, kept in 20 bits as 1,048,574 keV, which sorted first; a large amplitude with a gain near 4 wrapped to a small energy.
     - serious
     - The calibrator clamps the rounded energy to 0 through 1,048,575 before the strip table.
     - ``clamp`` (both limits)
   * - R3
     - A cfg reset during a crossing write cleared the captured address and data while the core synchronizer still showed the request, so the core could write a mixed value to another register.
     - serious
     - The captured address, data and direction have no reset and load only in idle with the core acknowledge low; only the handshake state is reset.
     - ``resets`` (cfg reset at many offsets around a write, no other register changes; cfg reset as the core takes a write held over a core reset, with the write data changed on the lines, never taken)
   * - R4
     - A short core reset while ``reg_ack`` was high forced it low; the block then served the old access again and its acknowledge was taken for the master's next write.
     - serious
     - The core reset only stops ``reg_ack`` from rising. An acknowledge already high stays, with its data, until ``reg_req`` falls, and the core request is dropped when ``reg_ack`` rises, so the old access is not served again.
     - ``resets`` (reg_req held after reg_ack across a core reset, next access with its own data)
   * - R5
     - Release 1.0 copied the register bus and the slot index once for each lane and the cluster sums once for each side, 1,168 flip-flops in the synthesized netlist, written before the first placement, and no placed path called for them, while the requirements ask that duplication follow placed timing.
     - moderate
     - Each group was replaced by its single register and timed after placement and at global route. The bus and slot copies were removed in release 1.1, since their single registers used at most 78.9% and 67.9% of the period. The sum copies stay, since a single sum register took the front sorter's stage to 83.2% at global route, too close to the limit.
     - run 025 (placement and global route of each version), run 027 (release 1.1 sign-off and the duplicates report)
   * - R6
     - The ADC array's slot sequence slips by one cycle: every later sample is taken as another channel's, with its threshold, calibration word, gain range and strip number, and the records carry wrong strips and energies with no sign at the ports until a core reset. The lane's mutant proof also rests on a counting slot.
     - serious
     - The block counts slips of ``sample_slot`` in the saturating status counter ``SLOT_SLIPS`` (interface description, Slot check), and ``ID`` reads 0x42530002. The lanes still use the slot as received. Release 1.2 makes the change as a functional ECO on release 1.1's routed layout.
     - ``slot_slips`` (single, repeated, backwards and consecutive slips, a clearing write swept over a slip, core resets, the workload's records before a late slip); every run's status counters; ``make slot_slips_proof`` (saturation, the same-edge clear, the exact count, the uncounted first sample); run 028 (release 1.2 sign-off)
   * - R7
     - The constraints set no data slew limit, so the library's 2.5 ns stood: release 1.1's worst setup path had a size-1 inverter driving 231 fF at a 1.45 ns slew, a stage of 1.09 ns on one edge.
     - moderate
     - Every mode's constraints set 1.0 ns (``set_max_transition``) and sign-off judges every net against it (``timing.max_slew_ns``); capacitance and fanout keep the library's limits (specification, Design rules).
     - run 039 (an event RAM input 0.052 ns over its own limit at sign-off, whose cause R15 names), runs 040, 046 and 056 (sign-off's electrical check at every corner; worst data slew 0.849 ns in run 056)
   * - R8
     - The ECO step of the repair after routing named 13 cells, some of them the flow's own repair buffers, from run 026's sign-off, so any change before routing or another thread count stopped the flow or left the list stale.
     - moderate
     - The repair after routing takes its edits from the same layout's extraction alone, with 0.2 ns of setup and 0.15 ns of hold in hand; the list and its script are gone. The flow is pinned at 8 threads so that a rebuild repeats byte for byte.
     - runs 038 and 039, run 040 against the working checkout, run 046 against run 045, and run 056 against run 054 (the same final DEF from a checkout and from a fresh clone)
   * - R9
     - The layout had no spare cells, so a metal-only change had nothing to rewire.
     - moderate
     - 104 spare groups on a 13 by 8 grid, about 1% of the standard-cell area, every standard cell within 200 um of one, inputs tied, outputs open, outside the chains and trees (specification, Spare cells). ``make spare_check`` reads the routed DEF, and it fails on release 1.2's.
     - ``make spare_check`` (runs 040, 046 and 056; fails on run 029's DEF with 104 groups missing); equivalence, gate simulation, scan shift and reset simulations with the spares in (runs 040, 046 and 056)
   * - R10
     - Release 1.1's global route ended 3,812 tracks over the reserves, and the room that the back end's fences left to its other units was 88% full in global placement.
     - moderate
     - The back end's fences are sized with the room they leave at one fill, the calibration RAM stands 120 um above row B, the reserves on Metal2 to Metal4 are lower, the power grid's via stacks are two cuts wide and one in four (R16, R17), the event RAMs' inner sides have keep-outs (R19), and global routing runs without timing and without its repair. 7 tracks remain, one on each of 7 gcell edges at the event RAMs' inner corners and in the calibrator's column (open).
     - runs 031 to 038 (global route of each version), runs 040 and 046 (167 and 140 tracks), runs 041 to 045 and 050 to 055 (floorplan description, Routing), run 056 (7 tracks)
   * - R11
     - Release 1.2's slip flag stood about 670 um from the slot pins and took the sample bus's worst setup slack from +1.954 to +1.015 ns.
     - minor
     - The flag, the slot registers and the gates between them are placed at the slot pins after global placement.
     - runs 040, 046 and 056 (sample bus slack at sign-off, +1.940 ns in run 056; the models' ``sample_slot`` arcs in the integration notes)
   * - R12
     - Hold at the fast corner was +0.068 ns, under the flow's 0.1 ns aim, on a scan connection whose capture clock came 0.15 ns late through its clock gate; the flow's timer read that path 0.033 ns better than sign-off.
     - minor
     - The repair after routing aims at 0.15 ns of hold on the extracted wires, so that what the flow's timer reads too well on paths between gated branches is covered.
     - runs 040, 046 and 056 (hold at the fast corner: +0.121, +0.151 and +0.150 ns)
   * - R13
     - Release 1.2's ``[frozen]`` exception ``u_reg_bridge.counter_q*4*`` also matched start bits such as ``counter_q[0][4]``, so a moved start bit there would not have failed, and the three exceptions shared one reason.
     - minor
     - Each exception is narrowed to the cells that the ECO added, with its reason beside it (``releases/frozen_1_2.toml``, ``make frozen_1_2``). Later ``[frozen]`` tables name their exceptions exactly.
     - run 030 (release 1.2 rebuilt, frozen check passed with 38 changes allowed)
   * - R14
     - Release 1.2's GDS never had the kit's extra DRC rules.
     - minor
     - ``make extra_drc`` runs them alone on each release's GDS.
     - runs 040 and 046 (no verdict before those layouts were replaced); run 056 (``make extra_drc`` passed, 862 rules, no marker)
   * - R15
     - Run 040 met setup at sign-off by +0.056 ns, under the +0.120 ns that release 1.2 had and release 1.3 aimed at, on a clock-gate enable that the flow read at +0.265 ns: the platform's per-layer file set Via1 to Via4 at 2 ohm, a tenth of the technology LEF's 20 ohm, and the flow's extraction took the vias from it, with a quarter of sign-off's wire resistance summed over the nets. Run 039's slew miss at an event RAM input had the same cause.
     - serious
     - Every stage sets each cut layer's resistance from the technology LEF (``flow/layer_rc.tcl``), and the estimates before routing foretell the extraction from the kit's rules file, so that the repairs before routing see what the routed wires take. Each net's resistance now agrees with sign-off's within 0.5%.
     - runs 041 and 043 to 045 (floorplan description, Margins), runs 046 and 056 (setup +0.451 and +0.391 ns at the slow corner)
   * - R16
     - The power grid's via stacks from Metal1 to TopMetal1 were as wide as the 4 um straps and took 8 of every 15 vertical tracks under each strap at every rail, which left 5 to 15 tracks of vertical capacity at the event RAMs' inner corners against 22 elsewhere.
     - moderate
     - The stacks are two cuts across; the straps and the abstract are unchanged.
     - run 042 (Metal2 and Metal4 capacity +13%, overflow after repair 277 to 99 tracks), run 046 (IR drop at sign-off)
   * - R17
     - Even two cuts across, the power grid's via stacks stood at every rail of a net under each TopMetal1 strap, every 7.56 um, and their pads took two or three tracks of every layer, so every horizontal edge over the reserves in run 046's global route lay under a strap.
     - moderate
     - The grid keeps one stack in four (``flow/post_pdn.tcl``), the rails taking turns, so every strap keeps a stack at one rail of its net in four and every rail one at one strap of its net in four. The straps and the abstract are unchanged.
     - runs 050 and 051 (42 and 12 tracks at global route, none left in the matrix), run 056 (static drop 0.727% on VDD and 0.705% on VSS at sign-off, against 3%)
   * - R18
     - The timing models' ``cfg_clk`` outputs read back up to 5.5 ps off flat timing, over the 5 ps that the views' check allows, since the ``cfg_clk`` tree's root stood 134 um from the pin and a driver at the top sees that wire as the model's lumped pin load.
     - minor
     - A buffer beside the ``cfg_clk`` pin drives the tree, so the port's own net is 52 um long.
     - runs 054 and 056 (``make views_check``)
   * - R19
     - The pair assigner's capture registers of the sorted lists packed against the event RAMs' inner sides, and the tie cells of the RAMs' end pins stood beside the RAMs, so the lists and the ties' wires crowded the gcell columns at the RAMs' inner corners.
     - moderate
     - Hard keep-outs 30 um wide beside each event RAM's inner side, and the SRAM tie cells in front of their pins. The corners keep 6 of the 7 tracks that remain over the reserves (open).
     - runs 052 to 055 (global route of each version), run 056
   * - R20
     - A ``SHAPE`` or ``POLE_ZERO`` write reached samples already in the lane pipeline, since the history read address and the masks (stages 1 to 3), the pole-zero factor (stage 5) and the trigger's DELAY (stage 12) read the registers directly, while the strip restarted only at its next high-gain sample. A DELAY 0 write just after a trigger taken with DELAY 6 gave a hit at the trigger sample, an M write just after a low-gain flat-top sample scaled it (262,143 for 800), and an R and F write just before a flat-top sample gave an amplitude of neither setting. ``SAT_CODE`` reached stage 4 in the same way.
     - serious
     - A strip takes new ``SHAPE`` and ``POLE_ZERO`` values at its restart, and samples taken before it use the old ones, which the lane keeps (specification, Shaper lane). ``SAT_CODE`` writes wait, as ``SCALE`` and ``THRESHOLD`` writes do, so every lane register applies from one edge on.
     - ``latency`` (the ``delay``, ``pole_zero`` and ``rise_flat`` sweeps of timed writes against the model's records); model self-tests
   * - R21
     - The core reset's asynchronous assertion reached the enable, write and address pins of ``cal_ram`` through the calibrator's held access, its bank register, the arbiter and the lane FIFOs, so a reset falling in the macro's setup window before the edge that performs a register write could write the held data into another word, and nothing at the ports shows it.
     - serious
     - The flip-flops that drive those pins, and the register bus into the calibrator, take a copy of the core reset whose assertion follows ``core_clk`` (specification, Clocks and resets), and the ``cal_ram`` wrapper asserts that its enable, write and address never change while ``core_clk`` is low.
     - ``resets`` (48 held ``cal_ram`` writes, each met by a core reset falling 0.3 to 3.4 ns before the edge that performs it, with all 256 words read back)
