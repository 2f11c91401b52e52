BRANDER-SEM specification
=========================

BRANDER-SEM merges the strip energies of a 32-by-32-strip double-sided silicon strip detector. It shapes 128 ADC channels (64 strips, each read in a high-gain and a low-gain range), triggers on each pulse and samples its flat top, calibrates the amplitude to keV, clusters adjacent strips, pairs front clusters with back clusters by energy, and buffers the paired events with time stamps for the readout serializer. It is one flat hard macro in IHP SG13G2, closed at 125 MHz (8.0 ns) at the slow corner (1.08 V, 125 C), with eleven SRAM macros.

What is seen at the ports and registers, with every number that verification needs, is in the interface description (BRANDER-SEM interface). This page describes how the block produces it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - job
     - memory
   * - ``sample_input``
     - 1
     - registers the sample bus, slot and ``time_sync`` at the south edge
     -
   * - ``shaper_lane``
     - 8
     - histories, cascaded differences, pole-zero multiply, accumulators, trigger, flat-top sample, range select, hit FIFO, the lane's registers
     - ``history_ram``
   * - ``hit_arbiter``
     - 1
     - round robin over the lane FIFOs
     -
   * - ``calibrator``
     - 1
     - gain, offset, rounding and clamp; owns ``cal_ram`` and its register access
     - ``cal_ram``
   * - ``time_counter``
     - 1
     - 48-bit cycle counter, zeroed by ``time_sync``
     -
   * - ``window_collector``
     - 1
     - strip table, window open and close
     -
   * - ``cluster_builder``
     - 2
     - runs of adjacent strips, sums, fractions' operands, bounds
     -
   * - ``cluster_sorter``
     - 2
     - rank sort of 16 clusters a side
     -
   * - ``match_matrix``
     - 1
     - CLUSTERS x CLUSTERS compatibility
     -
   * - ``pair_assigner``
     - 1
     - greedy assignment, fractions, pair words
     -
   * - ``event_buffer``
     - 1
     - record writer, two memories, reader, stream output
     - 2 x ``event_ram``
   * - ``reg_port``
     - 1
     - four-phase handshake in ``cfg_clk``
     -
   * - ``reg_bridge``
     - 1
     - request and acknowledge synchronizers in ``core_clk``, global registers, status counters, read multiplexer
     -
   * - wrappers
     -
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``history_ram``, ``cal_ram``, ``event_ram``
     -

The sizing parameter ``CLUSTERS`` (clusters kept a side) is 16 in this design. The sorters rank all 16 possible clusters of a side at any value of ``CLUSTERS``.

Internal register bus
---------------------

``reg_bridge`` performs each register access in the core domain on one internal bus, which every unit that owns registers decodes for itself: ``cfg_write`` and ``cfg_read`` (one-cycle strobes), ``cfg_addr[11:0]`` and ``cfg_wdata[31:0]``. A unit answers a read with its data on its own ``*_rdata[31:0]`` exactly three cycles after the ``cfg_read`` strobe, and with zero otherwise; ``reg_bridge`` ORs the answers. The lanes own their ``SHAPE``, ``POLE_ZERO``, ``SCALE`` and ``THRESHOLD`` registers, the calibrator owns ``cal_ram`` and ``CAL_BANK``, and ``reg_bridge`` holds the rest.

Shaper lane
-----------

A lane runs one channel a cycle in a 16-stage loop. The channel state (p, s, the restart count m, the threshold state and, for the low-gain channel of a strip, the strip's trigger state, delay count and saturation flag) travels with the channel through the pipeline, so the state of a channel is back at the loop entry exactly 16 cycles later. No stage inside the loop stalls. The pole-zero product (b, 16 bits signed, by M, 12 bits unsigned, a 28-bit product) and the 32-bit accumulations are split over stages so that no stage exceeds 85% of the period after routing.

The history SRAM (512 x 32, port A read, port B write) holds the last 32 raw samples x and the last 32 first differences a of every strip, both channels of a strip in one word:

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 255
     - x of strip j at sample n in word 32 j + (n mod 32): high gain in bits 13 to 0, low gain in bits 29 to 16
   * - 256 to 511
     - a of strip j at sample n in word 256 + 32 j + (n mod 32): high gain in bits 15 to 0, low gain in bits 31 to 16

Each strip needs two reads (x[n-R] and a[n-R-F]) and two writes (x[n] and a[n]) every 16 cycles, which is one read and one write a cycle on each port. The macro has no read-write conflict handling, and R + F = 32 reads the entry that the same sample period replaces, so every entry is read in an earlier cycle than the write that replaces it. The warm-up masks read values from before a restart (the interface's m >= R and m >= R+F rules), so no stale history or random power-up content reaches p or s, and the SRAMs need no clearing pass.

A lane holds, beside its ``SHAPE`` and ``POLE_ZERO`` values, the set from before the last write to either of them. A flag travels with each channel through stages 1 to 12 and selects the set that its sample uses: the present one from the strip's restart on, the earlier one for the samples taken before it. A write moves every sample in flight to the earlier set. The register port spaces its writes more than 30 core cycles apart (an access takes about seven ``cfg_clk`` cycles), and a sample can stay on the earlier set for at most 28 edges after a write (16 to the last strip's restart and 12 stages to the trigger), so one earlier set is enough. An assertion in the lane fails a simulation that writes again while a sample still uses it. ``SCALE`` and ``THRESHOLD`` writes wait in the lane, and ``SAT_CODE`` writes in ``reg_bridge``, until the samples taken at the write edge reach the stage that reads them (stages 10, 11 and 4).

Trigger state lives with the strip's low-gain channel: the high-gain channel's result (its rise flag, s and saturation) is passed on one cycle to the low-gain channel of the same strip, which updates the strip's state and makes the hit. The hit enters the lane's 4-entry FIFO exactly 20 cycles after the low-gain sample was taken at the pins; the lane pads its pipeline to that number.

Calibration
-----------

The arbiter's grant clocks the ``cal_ram`` read at edge g. The data out is taken by a register at the macro's pin row at g+1, the 16 x 18 product takes two stages, rounding and offset one, the clamp one, and the collector writes its strip table at g+6. A register-port access to ``cal_ram`` takes the memory for one cycle, and the arbiter grants nothing at that edge. Reads by the register port return the word three cycles after the strobe, as on the internal bus.

Window collector and pairing pipeline
-------------------------------------

The collector holds 64 entries of energy and valid. At close the table is captured into the pairing pipeline, which is a fixed-length pipeline that never stalls, and the collector starts the next window at once. Closes are at least 16 cycles apart, so the pipeline accepts one window every 16 cycles.

.. list-table:: Latency from close (e_c) to commit
   :header-rows: 1

   * - edges after e_c
     - step
     - cycles
   * - 0
     - strip table captured
     -
   * - 1 to 3
     - cluster sums (prefix sums over strip pairs), lowest strip, upper energy
     - 3
   * - 4 to 6
     - rank sort; beside it, the lower bounds of slots 0 to 7 (at 4) and of slots 8 to 15 (at 5), each half tested against every sum of the other side (at 5 and 6)
     - 3
   * - 7
     - match result put into sorted order
     - 1
   * - 8 to 23
     - assignment, one front a cycle
     - 16
   * - 24 to 27
     - last front: fetch, three divider stages for the fractions, pair word
     - 4
   * - 28 to 29
     - last pair word registered and written
     - 2
   * - 30
     - header written
     - 1
   * - 31
     - spare
     - 1
   * - 32
     - commit, L
     - 32

Each sorter ends its sort at e_c+6 with the slot of every position twice: as a 4-bit index, which the assigner reads, and as a one-hot select of 16 bits, which the matrix reads at e_c+7 to put its result into sorted order. The one-hot select takes the decode of the index out of the matrix's sorted-selection stage, which with the binary index used 85.2% of the period at the slow corner after routing (run 020), over the stage limit.

The assigner takes front clusters in sorted order, one a cycle, and gives each the first compatible, still unused back cluster in sorted order (a priority encoder over the front row masked by the used set). Pair k is written at e_c + 14 + k, and the commit follows the last slot whether it was used or not, so L does not depend on the pair count. The RTL carries an assertion that every record commits exactly L cycles after its close.

Registers duplicated for fanout
-------------------------------

A register that drives many loads across the layout is duplicated in the RTL only where a placed run shows that the single register would push a stage past the limit. Synthesis keeps equal registers. Every copy is named ``<signal>_copy_q``, indexed by copy, so that the flow and the project's duplicates report can find each group. The report lists each group with the fanout of every copy and of the single register it replaces, measured in the last placed or routed layout.

The table below gives each group with the placed path that calls for its copies and the slack that its run gave. Run 025 timed its paths at the slow corner with sign-off's uncertainty. The half select copies answer run 003, in which the worst path of the placement ran from the matrix's single half select through twelve buffer levels (2.6 ns) to the operands of every test row. The sum copies answer run 025, which built release 1.0's RTL with the copies of the sum, the register bus and the slot index replaced by single registers (``make variant``) and timed it at placement and global route (``make register_paths``). A single ``sum_q`` that serves the sorter, the bound units and the match test took the stage into the front sorter to 83.2% of the period at global route, against 77.0% with the copy. The sorters' worst stage has risen by up to 6.2 points from global route to the routed layout (run 024), so the single register would not keep the limit with margin.

.. list-table::
   :header-rows: 1

   * - group
     - copies
     - serves
     - placed path that called for the copies
     - run
     - slack (ns)
   * - ``u_builder_front.sum_copy_q``, ``u_builder_back.sum_copy_q``
     - one
     - the cluster sums at the match test, beside the sums that go to the sorter
     - single ``sum_q``: ``u_builder_front.sum_q[124]`` to ``u_sorter_front.beats_q[71]``, 83.2% of the period, at global route
     - 025
     - 1.342
   * - ``u_builder_front.second_half_copy_q``, ``u_builder_back.second_half_copy_q``
     - one a bound unit
     - the half select of each of the eight shared bound units
     - ``u_matrix.second_half_q`` to ``u_matrix.test_half[0].rows_q[126]``, after placement
     - 003
     - -0.051

Release 1.0 also registered the register bus and the slot index once for each lane. Those copies were written with their units, before the first placement, and no placed path called for them. In run 025 the single registers passed with margin, so release 1.1 removed the copies (RTL freeze, below). The flow's repair buffers each single register's net to the eight lanes, and the report lists those buffers by the step that made them.

.. list-table:: Single registers in place of copies
   :header-rows: 1

   * - register
     - serves
     - placed path that settled it
     - run
     - slack (ns)
   * - ``u_reg_bridge.cfg_write_q``, ``cfg_read_q``, ``cfg_addr_q``, ``cfg_wdata_q``
     - the register bus at every lane and at the rest of the block
     - ``u_reg_bridge.cfg_wdata_q[4]`` to ``lane[3].u_lane.rise_flat_q[3]``, 78.9% of the period, after placement
     - 025
     - 1.687
   * - ``u_sample_input.slot_q``
     - the slot index at every lane
     - ``u_sample_input.slot_q[3]`` to ``lane[6].u_lane.m_ring[0][0]``, 67.9% of the period, after placement
     - 025
     - 2.568

The fanout of a register bit is the number of pins that it drives through buffers and inverters, without scan inputs. The single register that a group replaces would drive the loads of all its copies and of the original beside them, so its fanout is their sum, bit by bit, in the same layout. The synthesized netlist holds the copies too, but the placement repair rebuilds logic behind them, so both figures come from the same layout. The report fails when a group named above is missing from the layout, when the copies of a register differ in their bits, when a copy bit drives nothing, or when a register's copies have no row, or more than one, in the first table. It also fails when a single register of the second table is missing from the layout, still has copies, or has a bit that drives nothing. ``make duplicates DOC_RUN=NNN`` rewrites the tables below from the routed layout of run NNN.

.. begin duplicates report

Written by the duplicates report (``scripts/duplicates_report.py``, ``make duplicates``) from run 060's routed layout.

.. list-table:: Registers duplicated for fanout
   :header-rows: 1

   * - register
     - copies
     - bits a copy
     - loads per bit, original
     - loads per bit, each copy in turn
     - loads per bit, single register
     - placed path that called for the copies
   * - ``u_builder_back.second_half_q``
     - 8
     - 1
     - 1
     - 52, 52, 52, 52, 52, 52, 52, 52
     - 417
     - ``u_matrix.second_half_q`` to ``u_matrix.test_half[0].rows_q[126]``, after placement, run 003, -0.051 ns
   * - ``u_builder_back.sum_q``
     - 1
     - 400
     - 17 to 32
     - 8 to 16
     - 25 to 48
     - single ``sum_q``: ``u_builder_front.sum_q[124]`` to ``u_sorter_front.beats_q[71]``, 83.2% of the period, at global route, run 025, 1.342 ns
   * - ``u_builder_front.second_half_q``
     - 8
     - 1
     - 3
     - 52, 52, 52, 52, 52, 52, 52, 52
     - 419
     - ``u_matrix.second_half_q`` to ``u_matrix.test_half[0].rows_q[126]``, after placement, run 003, -0.051 ns
   * - ``u_builder_front.sum_q``
     - 1
     - 400
     - 17 to 32
     - 8 to 16
     - 25 to 48
     - single ``sum_q``: ``u_builder_front.sum_q[124]`` to ``u_sorter_front.beats_q[71]``, 83.2% of the period, at global route, run 025, 1.342 ns

.. list-table:: Single registers in place of copies, as built
   :header-rows: 1

   * - register
     - bits
     - loads per bit
     - buffers and inverters behind it, by the step that made them
     - placed path that settled it
   * - ``u_reg_bridge.cfg_write_q``
     - 1
     - 18
     - load_slew 3, rebuffer 2, synthesis 1
     - ``u_reg_bridge.cfg_wdata_q[4]`` to ``lane[3].u_lane.rise_flat_q[3]``, 78.9% of the period, after placement, run 025, 1.687 ns
   * - ``u_reg_bridge.cfg_read_q``
     - 1
     - 5
     - none
     - ``u_reg_bridge.cfg_wdata_q[4]`` to ``lane[3].u_lane.rise_flat_q[3]``, 78.9% of the period, after placement, run 025, 1.687 ns
   * - ``u_reg_bridge.cfg_addr_q``
     - 12
     - 3 to 26
     - hold 1, load_slew 27, max_length 4, rebuffer 11, synthesis 2
     - ``u_reg_bridge.cfg_wdata_q[4]`` to ``lane[3].u_lane.rise_flat_q[3]``, 78.9% of the period, after placement, run 025, 1.687 ns
   * - ``u_reg_bridge.cfg_wdata_q``
     - 32
     - 1 to 37
     - fanout 1, hold 2, load_slew 95, max_length 36, rebuffer 70, remap 1, synthesis 20
     - ``u_reg_bridge.cfg_wdata_q[4]`` to ``lane[3].u_lane.rise_flat_q[3]``, 78.9% of the period, after placement, run 025, 1.687 ns
   * - ``u_sample_input.slot_q``
     - 4
     - 13 to 46
     - load_slew 13, max_length 6, rebuffer 22, synthesis 3
     - ``u_sample_input.slot_q[3]`` to ``lane[6].u_lane.m_ring[0][0]``, 67.9% of the period, after placement, run 025, 2.568 ns

.. end duplicates report

The window strobe and the sorted lists have no copies: at placement the window strobe drove 7 loads, and each sorted index bit 5. The one-hot selects beside the sorted indices are a second encoding, not a copy: see the pairing pipeline above.

Event buffer
------------

Each ``event_ram`` is a circular buffer of 512 words with a write and a read pointer. The writer reserves 1 + ``CLUSTERS`` words at close, writes pair words in their slots, writes the header (with the final pair count) last, and commits by moving the memory's committed pointer at e_c + L. The reader alternates between the memories in window order, reads only committed words, and waits in any cycle in which the writer uses its memory. Read data is taken by a register at the macro's pin row, then by the output register, which gives D = 4 from commit to the header's transfer.

Clocks and resets
-----------------

``core_clk`` clocks everything but the register port's handshake in ``cfg_clk``. Clock gates (``clock_gate``, with their test enable on ``scan_en``) gate register groups that load rarely: configuration registers and thresholds, the strip table, the pairing pipeline when no window is in it, and the event buffer when idle. The lanes run every cycle and are not gated.

The crossings are the port's request and acknowledge (two-flop ``sync_cell`` synchronizers), the captured address, data and direction (held stable while the request is up, qualified by the synchronized request), the read data (held stable while the core's acknowledge is up, qualified by the synchronized acknowledge), and the resets. The core reset is brought into the ``cfg_clk`` domain by a ``reset_sync`` (asserted at once, released after two ``cfg_clk`` edges); while the port sees it, ``reg_ack`` cannot rise and the acknowledge synchronizer is held clear.

The calibrator, the hit arbiter, the lanes' hit FIFOs and the command and bus registers of ``reg_bridge`` take a second copy of the core reset (``clocked_reset``: two flip-flops behind the core reset's synchronizer), which is asserted at the second or third ``core_clk`` edge after the core reset and released two edges after it. These flip-flops drive the enable, write and address pins of ``cal_ram`` and the register bus into the calibrator, so those pins change only at ``core_clk`` edges and a ``cal_ram`` write already on the bus is performed whole or not at all. Sign-off does not time paths through clear pins. With them timed (``make reset_paths``), the reset's clears reach the address up to 2.57 ns after the macro's setup time at the next edge (run 060, slow corner), so the clocked reset also takes the enable low by a data path that sign-off times (+1.549 ns), and the macro stays idle while the address settles. The clears also reach the enable's other input late (1.21 ns after setup), where the low reset holds the enable low. The other SRAMs need no such reset, because the warm-up masks what the history RAMs hold and the event RAMs are emptied. An assertion in the ``cal_ram`` wrapper fails a simulation in which its enable, write or address changes while ``core_clk`` is low.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

``reg_port`` has four states:

.. list-table::
   :header-rows: 1

   * - state
     - leaves when
     - action
   * - idle
     - ``reg_req`` high, core acknowledge (synchronized) low, core reset not seen
     - capture address, data and direction; raise the core request
   * - wait
     - core acknowledge (synchronized) high and core reset not seen
     - capture read data; raise ``reg_ack``; drop the core request
   * - acknowledged
     - ``reg_req`` low and core acknowledge (synchronized) low
     - drop ``reg_ack``
   * - (back to idle)
     -
     -

The captured address, data and direction have no reset and load only in idle, so neither reset can change them while the core uses them. The core request and ``reg_ack`` are cleared by ``cfg_rst_n`` alone. ``reg_bridge`` performs an access once for each rising edge of the synchronized request, raises its acknowledge with the read data held, and drops it when the request falls. A core reset clears the core side, which then serves a request that is still up after the reset as a new one.

Design rules
------------

The constraints of every mode set a data slew limit of 1.0 ns (``set_max_transition`` on the design), and sign-off judges every net against it (``timing.max_slew_ns``). At the slow corner a stage of 1.0 ns is an eighth of the period, so no single slow edge can take a path's margin, while the library's own limit of 2.5 ns let a size-1 inverter drive 231 fF at a 1.45 ns slew on release 1.1's worst setup path. Capacitance and fanout keep the library's limits, which sign-off judges too: the cell pins' own maximum capacitance, and a fanout of 8 on every net, clocks included. No net may exceed these limits at any corner after routing, and no waiver is taken.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - set by
   * - data slew
     - 1.0 ns, every mode and corner
     - the constraints, ``set_max_transition 1.0``
   * - clock slew at the registers
     - 150 ps at the typical corner
     - sign-off
   * - fanout
     - 8
     - the library
   * - capacitance
     - each output pin's own limit
     - the library

The repairs before routing keep slew and load 12% clear of the limits, which is what sign-off's maximum RC adds at the slow corner. The flow's extraction counts each via at the technology LEF's resistance, as sign-off's does; with a tenth of it, as the platform's per-layer file gives, an event RAM input read 17% below sign-off's figure in run 039. The repair after routing works on the layout's own extraction in two rounds with the same 12%.

Spare cells
-----------

The block carries spare cells so that a later change can be made in the metal layers alone. They are set by ``flow/spares.json``, which the flow and the spare check both read.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - groups
     - 104, on a grid of 13 columns by 8 rows over the core (264.1 by 268.4 um), each moved off an SRAM, its halo or a pin strip where its grid point falls on one
   * - reach
     - every standard cell within 200 um of a group, measured from its centre to the nearest spare cell
   * - content of a group
     - 2 ``sg13g2_sdfrbpq_1``, 2 ``a22oi_1``, 2 ``inv_1``, 2 ``nand2_1``, 2 ``nor2_1``, and one each of ``a221oi_1``, ``buf_2``, ``o21ai_1``, ``a21oi_1``, ``xnor2_1``, ``nor2b_1`` and ``mux2_1``; 17 cells with 47 inputs
   * - ties
     - 6 ``sg13g2_tielo`` a group, each driving at most 8 spare inputs
   * - area
     - 315.7 um² a group, 32,833 um² in all, about 1% of the standard-cell area
   * - names
     - ``spare_cCC_rRR_KIND_N`` for the cells and ``spare_cCC_rRR_tie_lo_N`` for the tie nets

The content follows the netlist's most used logic cells (a22oi, inv, a221oi, buf, o21ai, nand2, nor2, a21oi, xnor2 and nor2b, in that order), with the scan flip-flop with reset and a 2-input mux added. Every spare input is tied low, so the flip-flops are held in reset with their clock low and never switch, and every output is open. The spares belong to no scan chain and no clock tree, and draw leakage only. Each group stands in two abutted rows, fixed, and repair and legalization leave its cells and nets as placed.

RTL freeze
----------

The RTL was frozen at commit 73d962f, which gave the sorters their one-hot select for the matrix's stage limit, and release 1.0 was built from it. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and continuous integration runs coverage beside the bench and the mutants. The outline was fixed at the freeze, as the floorplan description derives it (BRANDER-SEM floorplan, Outline at the RTL freeze), and the lane band with it. Release 1.3 changed no RTL and built release 1.2's through the whole flow with the design rules and spare cells above. Release 1.4 changes the RTL once, at commit 9d476fa, and is built from synthesis by the same flow.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ebc95ad (release 1.1)
     - The register bus and the slot index lose their copies, one a lane, and every lane takes the single registers. ``sample_input`` and ``reg_bridge`` lose their lane outputs. 364 flip-flops fewer at synthesis.
     - The requirement that duplicated registers follow placed timing was open in release 1.0. Run 025 found that the single bus and slot registers pass the stage limit with margin after placement and global route, and that the single cluster sum does not, so the sum copies stay (Registers duplicated for fanout).
   * - 48bc0de (release 1.2)
     - ``sample_input`` flags a sample whose slot is not the previous slot plus 1, modulo 16, and ``reg_bridge`` counts the flags in the status counter ``SLOT_SLIPS`` at 0x014. ``ID`` reads 0x42530002. 33 flip-flops more at synthesis. Release 1.2 is release 1.1's routed layout with this change made by a functional ECO (run 028).
     - The interface required a counting ``sample_slot`` and the block did not check it. A slipped slot sequence sends every sample to the wrong channel, and nothing at the ports showed it until a core reset (review R6).
   * - 9d476fa (release 1.4)
     - Each lane keeps the ``SHAPE`` and ``POLE_ZERO`` values from before the last write, and a flag per stage selects the set of each sample. ``reg_bridge`` applies a ``SAT_CODE`` write three edges late. ``clocked_reset`` gives the calibrator, the arbiter, the lane FIFOs and the register bus a copy of the core reset asserted at ``core_clk`` edges. 451 flip-flops more at synthesis, 432 of them in the lanes.
     - A lane register write reached samples taken before it (review R20), and the core reset's assertion could change ``cal_ram``'s pins between clock edges and write another word (review R21).
