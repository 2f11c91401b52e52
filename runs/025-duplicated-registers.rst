025: duplicated registers at placement and global route
========================================================

Release 1.0 copied four registers for fanout, and only the half select copies answered a placed path (run 003). The register bus copies (one a lane, 46 bits each in the RTL), the slot index copies (one a lane, 4 bits each) and the cluster sum copies (400 bits each side) were written before the first placement. Run 025 settles each of the three groups on placed timing.

Release 1.0's RTL (commit 1debec4) was built through global route in four versions, each with ``make variant VARIANT=NAME VARIANT_BASE=1debec4`` at commit 39e3d12 on 7 threads: as released (``base``), with the three groups replaced by the single registers that they copy (``single_registers``), and with the bus and slot copies cut to one a column of lanes (``column_copies``) or one a half of the lane band (``half_copies``). The outline and the lane band are those of release 1.0, so the macros and pins stand where they did and the fences follow each version's netlist. ``base`` gave exactly the placement of run 024's flow database (every figure below equal to the last digit). Each version took about 4.5 minutes.

``make register_paths`` timed each stage's database with the flow's estimated parasitics and sign-off's 0.25 ns setup uncertainty on every endpoint. The flow's own constraints give the lanes, sorters and matrix 1.5 ns, so that its repair aims at the stage limit, and a path into them reads 15.6 points of the period higher in the flow's terms. The stage use of a path is (period - slack) / period, as in the stage figure.

.. list-table:: Worst stage into the lanes, sorters or matrix from each group
   :header-rows: 1

   * - group
     - stage
     - with the copies (base)
     - single register
     - worst path from the single register
   * - register bus
     - placement
     - 62.6%, 2.993 ns
     - 78.9%, 1.687 ns
     - ``u_reg_bridge.cfg_wdata_q[4]`` to ``lane[3].u_lane.rise_flat_q[3]``
   * - register bus
     - global route
     - 55.0%, 3.601 ns
     - 70.4%, 2.365 ns
     - ``u_reg_bridge.cfg_wdata_q[8]`` to ``lane[7].u_lane.rise_flat_q[5]``
   * - slot index
     - placement
     - 53.6%, 3.710 ns
     - 67.9%, 2.568 ns
     - ``u_sample_input.slot_q[3]`` to ``lane[6].u_lane.m_ring[0][0]``
   * - slot index
     - global route
     - 38.0%, 4.959 ns
     - 62.8%, 2.980 ns
     - ``u_sample_input.slot_q[3]`` to ``lane[7].u_lane.m_ring[0][2]``
   * - cluster sum
     - placement
     - 78.4%, 1.726 ns
     - 81.2%, 1.500 ns
     - ``u_builder_back.sum_q[241]`` to ``u_sorter_back.beats_q[9]``
   * - cluster sum
     - global route
     - 78.8%, 1.697 ns
     - 83.2%, 1.342 ns
     - ``u_builder_front.sum_q[124]`` to ``u_sorter_front.beats_q[71]``

.. list-table:: Worst path out of each group to any endpoint, and the stage figure
   :header-rows: 1

   * - figure
     - stage
     - base
     - single registers
   * - register bus, worst slack (ns)
     - placement / global route
     - 2.280 / 1.695
     - 1.687 / 1.873
   * - slot index, worst slack (ns)
     - placement / global route
     - 3.710 / 4.959
     - 2.568 / 2.980
   * - cluster sum, worst slack (ns), into the bound units' ``low_q``
     - placement / global route
     - 0.421 / 0.560
     - 0.336 / 0.458
   * - worst stage of the matrix
     - placement / global route
     - 78.4% / 78.9%
     - 80.8% / 82.3%
   * - worst stage of the front sorter
     - placement / global route
     - 76.4% / 77.0%
     - 80.2% / 83.2%
   * - stage figure (lanes, sorters, matrix)
     - placement / global route
     - 84.2% / 81.9%
     - 84.2% / 83.2%

The stage figure at placement is set by the history RAM's read into ``read_data_q`` before the clock tree gives the RAM its lead, in every version. The single bus and slot registers each drive all eight lanes through the flow's buffers (load_slew, max_length, rebuffer) and pass with margin: their worst stage uses 78.9% and 67.9% of the period after placement and 70.4% and 62.8% at global route, and no path from them has less than 1.6 ns of slack at either stage. Release 1.1 removes those copies.

The single sum register passes, but without margin. Its stage into the front sorter uses 83.2% of the period at global route (77.0% with the copy), and the bound units' path from it keeps 0.336 ns of slack after placement (0.421 ns with the copy). From global route to sign-off's routed extraction the sorters' worst stage rose by 6.2 points in release 1.0's layout (76.5% to 82.7%, run 024) and by 0.9 to 1.2 points in run 026's, which would take a single sum past the limit. The copies stay, named by the path into the front sorter at global route.

The first reading of these databases used the flow's constraints as they stand, with 1.5 ns of uncertainty on the lanes, sorters and matrix. It put the single bus and slot registers at 90.4% and 86.2% of the period after placement, and the ``column_copies`` and ``half_copies`` versions were built to find how many copies those paths would need. On sign-off's uncertainty, on which the limit is set, no copy is needed, and these two versions decided nothing. Their figures are in the table below for the record. Built again in its own folder, ``column_copies`` stopped in the floorplan script (``the front sorter is wider than its side of the back end``): its netlist came out of synthesis with slightly different back-end areas, and the back end's fences have little room to spare (see ``LANE_BAND`` in the flow settings).

Every version was first built before commit 39e3d12, when the sub-make of a variant still wrote its floorplan files into the main build's folder, which this make exports as ``FLOORPLAN_DIR``. Those versions were placed with fences derived from another netlist, and runs ran side by side on the same files, so their figures are void and are not used here. On them the single sum register had taken the matrix's worst stage to 96.4% at global route. Every figure on this page comes from the versions built again, one at a time, each in its own folder.

.. list-table:: Bus and slot copies cut to fewer, worst stage into a lane
   :header-rows: 1

   * - group
     - copies
     - placement
     - global route
   * - register bus
     - 8 (base)
     - 62.6%
     - 55.0%
   * - register bus
     - 4 (one a column)
     - not built
     - not built
   * - register bus
     - 2 (one a half)
     - 71.9%
     - 66.5%
   * - register bus
     - 1
     - 78.9%
     - 70.4%
   * - slot index
     - 8 (base)
     - 53.6%
     - 38.0%
   * - slot index
     - 4 (one a column)
     - not built
     - not built
   * - slot index
     - 2 (one a half)
     - 68.3%
     - 58.6%
   * - slot index
     - 1
     - 67.9%
     - 62.8%

Not checked here: none of the versions was routed, and the figures are the flow's estimates at placement and global route. The layout of release 1.1 was routed and signed off with the copies that this run keeps (runs 026 and 027).
