cluster-route-1: global route lost its routes after the antenna repair
======================================================================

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

The step then stopped without routes:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Repair antennas...
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The incremental route was first taken for the cause, since it has nothing to
route here (no repair, no power recovery), and the hook skipped that pair
in a second run with 10 rip-up rounds (16.7 minutes, 22 overflowing edges,
21 of them on M7). That run stopped the same way, right after the antenna
repair, so it is the repair on a route with overflow that leaves no routes
behind. The kit has no antenna rules and no diode, so the cluster now skips
antenna repair at both routing steps (``SKIP_ANTENNA_REPAIR``). The skip of
the incremental pair stays, because without ``-allow_congestion`` it stops on
any overflow (GRT-0116, ``cluster-grt-1``). The two runs cost 80 minutes and
left no ``5_1_grt.odb``.
