cluster-cts-3: the cluster rebuilt to its clock tree on the tile's clock-tree views
=================================================================================

``make edv_cluster-synth`` and ``-floorplan`` (4 threads) on the tile's views
from ``3_place.odb``, then ``edv_cluster-place`` and ``-cts`` (4 threads) on
the views from the tile's ``4_cts.odb`` of ``tile-route-4``, in an empty
``build/``. The cluster's tree was built before the tile's routed views
existed, as in ``cluster-cts-2``, to leave the detailed route time in the
session; the whole signoff run reads the routed tile's views.

Synthesis to the end of placement took 18 minutes, the tree with its repair
19 minutes. The placed figures are close to ``cluster-place-5``:

.. code-block:: text

   timing: slow  clk        setup     22.1 hold     30.9
   timing: slow  fabric_clk setup    277.9 hold     30.8
   timing: fast  clk        setup    341.0 hold    -51.2
   timing: fast  fabric_clk setup    448.5 hold     15.6
   congestion:      111  centre
   congestion:       30  middle channel west
   congestion:       41  over tiles west
   congestion:        7  over tiles east

After the tree, ``flow/edv_cluster/cts_repair.tcl`` repaired setup on 308
endpoints and hold on 1,895, the latter capped at 600 iterations:

.. code-block:: text

   [INFO RSZ-0094] Found 308 endpoints with setup violations.
   [INFO RSZ-0046] Found 1895 endpoints with hold violations.
       final |       0 |     616 |            0 |    +0.2% | -89.977 | -20369.430 | gen_side[0].u_gather_chain.place_item[405]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 616 hold buffers.
   worst slack max 0.95
   worst slack min -89.98

=====================================  ==============  ==============
figure (placement parasitics)          cluster-cts-2   cluster-cts-3
=====================================  ==============  ==============
setup WNS at SS                        +1.2 ps         +0.95 ps
hold WNS at FF after repair            -77.9 ps        -89.98 ps
hold TNS after repair                  -13,501 ps      -20,369 ps
=====================================  ==============  ==============

The TNS of ``cluster-cts-3`` is the repair's own last row; that of
``cluster-cts-2`` was read again in a scratch session. The worst hold
endpoint is now a gather chain's scan input; the SRAMs took
the same clock nets as in ``cluster-cts-2``. The hold left after the capped
repair stays open, for the ECO on the routed database.
