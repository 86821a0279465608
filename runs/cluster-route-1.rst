cluster-route-1: global route lost its routes in the flow's incremental step
=============================================================================

``make edv_cluster-route`` with 5 threads on the tree of ``cluster-cts-2``,
with 30 rip-up rounds and ``-allow_congestion`` added to the flow's
incremental routes by the global-route hook. The rip-up rounds took the
overflow from 36 edges (5 rounds, ``cluster-grt-1``) to 3, all on M7:

.. code-block:: text

   M6             3318294        631420           19.03%             0 /  0 /  0
   M7             4434517         48319            1.09%             0 /  1 /  3
   Total         15738329       2167477           13.77%             0 /  1 /  3
   [INFO GRT-0303] Global routing runtime = 00:50:09

The three edges lie 2 um inside the tiles' pin edges, in the rows that hold
the tiles' first M6 strap pair, where the router gives the vertical layers
no capacity at all (``capacity:0 usage:1``). Each carries one net from the
middle channel over a tile.

With no repair and no power recovery at this step, the flow's incremental
route after the first one has nothing to route. Ended with
``-allow_congestion`` it left the step without routes:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

So after 59 minutes there was no ``5_1_grt.odb``. The hook now skips that
incremental pair when ``SKIP_INCREMENTAL_REPAIR`` is set and
``RECOVER_POWER`` is 0, and the number of rip-up rounds went down to 10 to
save 30 minutes; detailed routing takes what overflow is left.
