flat-cts: flat timing across both levels on the clock-tree databases
====================================================================

``scripts/flat_timing.tcl`` on netlists written from both levels'
``4_cts.odb`` (the tile of ``tile-cts-2`` and the cluster of
``cluster-cts-1``), with placement parasitics written as SPEF and propagated
clocks, one sta session a corner. These are estimates: no level is routed
yet. The cluster view reads the tile's Liberty view written from its clock
tree database.

.. code-block:: text

   flat against each level alone (ps)          slow                    fast
                                 flat   tile alone   cluster view   flat  tile alone  cluster view
   clk setup WNS                 -28.7         93.5            5.5  237.6      433.8         237.6
   clk hold WNS                 -124.7         14.5         -124.7  -108.3      -2.2        -108.3
   inside tiles hold              14.5         14.5              -   -2.2       -2.2             -
   into tiles setup              -28.7        213.7           23.4  310.4      433.8         362.7
   out tiles hold                -65.3         59.4          -37.8  -53.7       16.7         -41.3

   hold inside the tile: alone 14.5 ps, flat 14.5 ps at gen_tile[0].u_tile, flat minus alone -0.0 ps
   hold inside the tile: alone -2.2 ps, flat -2.2 ps at gen_tile[10].u_tile, flat minus alone -0.0 ps

Inside the tiles flat timing and the tile alone agree to the tenth of a ps at
both corners, so on these estimates the tile's own hold margin (5 ps in the
flow) needs no more; it must be read again on the routed views. Across the
boundary the cluster's view of the tile is optimistic: a path into
``gen_tile[9]`` (from the feeder's ``stage_free_row[5]`` to the tile's
``free_row_q[1]``) misses setup by 28.7 ps flat and shows +23.4 ps in the
cluster view, and out-of-tile hold is 12 to 27 ps worse flat. Both come
from the view's clock latency, which was taken before the tile was routed.
The cluster's hold misses are those of ``cluster-cts-1``. The bad input of
the script (one tile instance without its SPEF) was not run here.
