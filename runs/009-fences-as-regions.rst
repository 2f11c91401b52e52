009: placement regions that became fences
=========================================

The floorplan's bands and the back end's plan were given to the placer as regions: a column of the lane band for each lane pair, and in the back end the calibrator, the two builders, the two sorters and the matrix. The placer takes every region as a fence, which keeps each unit's cells inside and every other cell out (``GPL-0302``: the target density was too low for the area left). With the lane band fully fenced, the sample input, the arbiter, the register bridge, the port buffers and every buffer that timing-driven placement made had to go elsewhere:

.. code-block:: text

   unit             cells   x mean  y mean  (um)
   u_sample_input     178     1856    1497
   u_arbiter            9     1797    2046

The sample registers, whose pins are on the south edge, ended near the middle of the die and the arbiter on the north edge. Placement repair started at a worst slack of -6.3 ns on 11,463 endpoints, and the first global routes overflowed by 660,016 tracks. The run was stopped there.

The fix, in run 010: the lanes get no columns, the fences stand for global placement alone, and the placer adds no buffers while they stand.
