010: back end fences for global placement
=========================================

The back end's units (calibrator, builders, sorters and matrix) got fences for global placement alone, sized to 55% of their expected area after repair, and the fences were removed before repair and detailed placement. The placer added no buffers while they stood (``GPL_KEEP_OVERFLOW`` = 0). Every unit then stood where the floorplan puts it, front units west and back units east:

.. code-block:: text

   unit              x mean  y mean  (um)
   u_builder_front      604    1416
   u_builder_back      2899    1413
   u_sorter_front       951    1780
   u_sorter_back       2584    1790
   u_matrix            1742    1743
   u_calibrator        1830    1359

The worst setup slack after placement was -0.077 ns, with the margins of the lanes, sorters and matrix in. The global route left 6,885 tracks over the reserved capacity with the reserves of 0.65 on Metal2 and 0.5 on Metal3, and 2,583 with 0.55 and 0.4, which the next runs keep. Half of what was left lay in row B's corridor and its mouth:

.. code-block:: text

   y 1200    0    0   80   35    0    0    0    0    0  117  235   35  123
   y 1100    0    0    0    0    0    0    0    0    0    0   80  264  125
   y 1000    0    0    0    0    0    0    0    0    0    0   98  252  129

Of the 1,038 nets that crossed row B, several hundred belonged to back end units whose cells had spilled into the lane band, or lanes 4 to 7 whose cells had spilled into the back end.
