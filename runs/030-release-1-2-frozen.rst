030: release 1.2 rebuilt, with its [frozen] exceptions narrowed
===============================================================

Release 1.2's ``[frozen]`` table listed three exceptions under one reason, and the first, ``u_reg_bridge.counter_q*4*``, also matched start bits such as ``counter_q[0][4]``, ``counter_q[1][14]`` and ``counter_q[2][24]``. A start bit of those registers that had moved would therefore not have failed the check. Run 030 rebuilt release 1.2 from its own commit f7e6677 (``make gds eco`` on 8 threads in a folder of its own, 15.6 minutes) and ran the frozen check alone on it with each exception narrowed to the cells that the ECO added. The flow's start layout was again byte for byte run 027's (MD5 054152c8...), which the ECO stage checks.

``releases/frozen_1_2.toml`` is release 1.2's configuration with the narrowed table, and ``make frozen_1_2`` repeats the whole run. The three entries and their reasons:

.. list-table::
   :header-rows: 1

   * - entry
     - cells
     - reason
   * - ``u_reg_bridge.counter_q[4]*``
     - 32
     - the bits of ``SLOT_SLIPS``, the fifth status counter, new sinks of ``core_clk``
   * - ``u_sample_input.slip_q*``
     - 1
     - the slip flag, a new sink of ``core_clk``
   * - ``clkbuf_leaf_*_core_clk_eco*``
     - 5
     - copies of existing ``core_clk`` leaf buffers that clock the 33 new registers

The nine copies of reset and scan enable buffers that the ECO also added are not cells of the clock tree and need no entry. The check passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 437 s
           note: clock_tree: frozen.except allows 38 changes
   SIGNOFF PARTIAL frozen_1_2 (not signed off): 1 passed; not run: lock, design, bench, ...

Sign-off takes one reason for the whole table, so each entry's own reason stands in a comment above it. A first try gave each entry a table of its own with a name and a reason. ``signoff validate`` accepted it, but the run stopped with ``TypeError("unhashable type: 'dict'")``. A second try wrote the first entry as ``u_reg_bridge.counter_q[[]4[]]*``, which sign-off refused as an entry that matches no change, since its patterns take brackets literally.

``make frozen_1_2`` later repeated the whole run from the committed files in 24.7 minutes, with the same result (7 of 7 items, 38 changes allowed).
