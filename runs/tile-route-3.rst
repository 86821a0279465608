tile-route-3: the tile routed clean, then GDS and views
========================================================

``make edv_tile-cts``, ``edv_tile-route``, ``edv_tile-final`` and
``edv_tile-abstract`` with 10 threads, from the placement of ``tile-cts-2``.
The tree and its repair came out as in ``tile-cts-2`` (setup +46.7 ps, hold
+5.1 ps, 403 clones, 867 hold buffers), now with the late cells tied to the
supplies. Global routing again had no overflow. Detailed routing converged in
seven passes and 88 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12141.
   [INFO DRT-0199]   Number of violations = 1672.
   [INFO DRT-0199]   Number of violations = 1315.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Took 5517 seconds: detailed_route ... -droute_end_iter 64

========================  =================  ===================
                          tile-route-2       tile-route-3
========================  =================  ===================
threads                   8                  10
second pass               42 min, 1,672      24 min, 1,672
third pass                stopped at 1,456   20 min, 1,315
final violations          not reached        0 after 7 passes
wire length               -                  206,898 um
clock tree to views       -                  109 min
========================  =================  ===================

The route is the same as in ``tile-route-2`` pass for pass; the passes are
faster with more threads, and the fourth pass, which the earlier run never
reached, removed most of what was left. The views were written from
``6_final.odb``, one corner a session, and the LEF is the same as the one
from the clock-tree database, so the cluster placed on it stands.

.. image:: pictures/edv_tile_route.png
   :width: 500
   :alt: edv_tile routed

The whole signoff run on this database is in ``signoff-final.rst``. It left
slew at the clones' scan enables and hold on ``scan_en`` in shift mode. The
ECO that repairs them on the routed database stopped in detailed routing
(``tile-eco-1.rst``).

The project's own checks on the routed tile:

.. code-block:: text

   stage  endpoints  slack (ps)  from worst  cells  endpoint
   4            406       288.9       130.7     13  datapath.s4_best_column[3]$_SDFF_PP0_/D
   7            414       158.1         0.0      8  datapath.s7_hold_replica.q[6]$_DFF_P__clone1/D
   spread 130.7 ps, limit 120 ps: FAIL
   largest 24 loads, 0 flops over 24: PASS
   SCAN PASS: 19 chains, 2438 bits checked

Stage balance read 115.2 ps on the clock-tree database and 130.7 ps with the
extracted wires, since stage 4 gained 13.5 ps (275.4 to 288.9 ps) while
stage 7 lost 2.1 ps (160.2 to 158.1 ps). The check
first stopped on 549 drivers without parasitics, all of them the tree's
dummy loads and four unused clone outputs, which have no wire; it now counts
only drivers with a load against its 1% bar.
