011: a fence for the lane band
==============================

The lanes, the sample input, the arbiter and the register bridge got one fence over the whole lane band, so that no cell of the back end sits below row B and no lane cell above it. The ports got their buffers only after global placement (``DONT_BUFFER_PORTS`` = 1 and ``buffer_ports`` after the fences are removed), since a port buffer made earlier would have been kept out of the fence next to its pin.

Row B's corridor lost most of its overflow, but the sorters' fences took its place. Their own nets made up most of the crowded edges there:

.. code-block:: text

   area round the front sorter's west edge: u_sorter_front 2567, u_assigner 457, u_event_buffer 255
   area round the back sorter's east edge:  u_sorter_back 2458, u_assigner 630, u_collector 171

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow (tracks)
     - worst setup slack (ns)
   * - 010
     - 2,583
     - -0.077 after placement
   * - 011
     - 3,737
     - +0.043 after global route
