cluster-route-5: one-pass route of the cluster-cts-4 tree
=========================================================

``make edv_cluster-route EDV_CLUSTER_THREADS=8`` on ``cluster-cts-4``'s
``4_cts.odb``, beside the tile's route (``tile-route-5``, 7 threads), then
the flow's ``do-finish`` with 8 threads and ``do-gds``, which merges the
tile's GDS of ``tile-route-4``. Placement and the route settings are those
of ``cluster-route-4``; only the tree step changed. Global routing took
19.6 minutes and left the same M7 overflow in the tiles' strap rows:

.. code-block:: text

   M6             3318294        642689           19.37%             0 /  0 /  0
   M7             4434517         49410            1.11%             0 /  2 / 87
   Total         15738395       2139365           13.59%             0 /  2 / 87
   [INFO GRT-0018] Total wirelength: 1331427 um

The one detailed-route pass took 104.7 minutes at 8 threads on a machine
shared with the tile's route (53.5 minutes at 13 threads in
``cluster-route-4``), and left 26,141 markers against 25,010:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26141.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    267      0    151      0    225      0     49      0
   EOL                  0   1162      0    252      0    157      0     12      0     27      0      2
   Metal Spacing      110   1181      0   1704      0    391      0     46      0     58      0      6
   Recheck             14   3315      0   2484      0   1037      0    330      0    112      0     13
   Short                0   2205    119    884     17    392     25    112     35    609      3     40
   eolKeepOut           0   6603      0   1003      0    791      0     75      0    117      0      6
   [INFO DRT-0267] cpu time = 12:07:50, elapsed time = 01:44:44, memory = 25295.51 (MB), peak = 27941.23 (MB)
   Total wire length = 1223983 um.

The table has the shape of ``cluster-route-4``'s, M2 and M3 first; the
143 slew buffers and the different hold buffers of the tree step account for
the 4.5% more markers. The centre's routability is unchanged and stays the
next change to judge at global route. The final report took 12.4 minutes
and the GDS merge 33 seconds.
