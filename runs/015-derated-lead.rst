015: the SRAM lead after the derates
====================================

With the lead counted from the SRAM pin's late arrival to the registers' early arrival, one ``sg13g2_buf_4`` ahead of the register tree's root was needed, and every SRAM then led its registers by 1.135 to 1.189 ns (1.4 ns between the mean arrivals). The flow's setup slack after routing was -0.475 ns and the repair after routing closed it to +0.001 ns, with hold at +0.088 ns, again without router markers. The layout was written as GDS for the first time.

.. list-table::
   :header-rows: 1

   * - run
     - least SRAM lead (ns)
     - setup after routing (ns)
     - after its repair (ns)
     - hold (ns)
   * - 014
     - 0.88 after the derates
     - -0.507
     - -0.092
     - +0.090
   * - 015
     - 1.135 after the derates
     - -0.475
     - +0.001
     - +0.088
