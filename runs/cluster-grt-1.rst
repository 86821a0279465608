cluster-grt-1: global route after the cluster's clock tree
==========================================================

The global-route step of the flow alone (``do-5_1_grt``), 4 threads, on the
clock-tree database of ``cluster-cts-1``, with five rip-up rounds in place of
the flow's thirty, to read the overflow before the end of this pass:

.. code-block:: text

   M2             1883912        423719           22.49%             2 /  0 /  3
   M4             1836940        396246           21.57%             1 /  0 /  3
   M6             3318294        662727           19.97%             1 /  0 /  7
   M7             4434517         46193            1.04%             0 /  1 / 23
   Total         15738331       2111639           13.42%             4 /  1 / 36
   Took 845 seconds: global_route ... -congestion_iterations 5 ...
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The 36 edges left after five rounds are scattered (no edge is over by more
than 2 tracks on the signal layers). The step then stopped in the
incremental route that the flow runs after power recovery, which does not
take ``-allow_congestion``, so no ``5_1_grt.odb`` was saved. Five rounds
took 14 minutes here. Whether the flow's thirty rounds clear the rest before
that incremental route was not tried, and no detailed route was run.
