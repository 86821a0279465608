cluster-cts-4: the cluster's tree again, with the mended scan reordering
========================================================================

``make edv_cluster-cts EDV_CLUSTER_THREADS=4`` on the ``3_place.odb`` of
``cluster-cts-3`` (synthesis and placement unchanged), with the two changes
that ``signoff-cluster-1`` called for:

- ``flow/common/scan_stitch.tcl`` removes a chain's link buffer only when
  nothing else hangs on its output. In ``cluster-cts-3`` the reordering had
  removed ``load_slew19354``, which also fed ``wire19353/A``, and left that
  pin undriven.
- ``flow/edv_cluster/cts_repair.tcl`` repairs slew and load after the
  reordering, with ``scan_en`` free for that repair only.

The tree took 25 minutes with its repairs, beside the tile's tree step. The reordering removed 99 of the
100 link buffers (one feeds other logic and stays):

.. code-block:: text

   Scan chain wire length before and after reordering: 19879.343999999997 41621.364 um
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 143 buffers in 44 nets.
   [INFO RSZ-0094] Found 304 endpoints with setup violations.
   [INFO RSZ-0046] Found 2005 endpoints with hold violations.
       final |       0 |     537 |            0 |    +0.3% | -96.361 | -25866.172 | gen_side[0].u_gather_chain.place_item[405]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 537 hold buffers.
   worst slack max 0.56
   worst slack min -96.36

=====================================  ==============  ==============
figure (placement parasitics)          cluster-cts-3   cluster-cts-4
=====================================  ==============  ==============
setup WNS at SS                        +0.95 ps        +0.56 ps
hold WNS at FF after repair            -89.98 ps       -96.36 ps
hold TNS after repair                  -20,369 ps      -25,866 ps
hold buffers (capped repair)           616             537
=====================================  ==============  ==============

The slew repair's 143 buffers on the lengthened scan links leave the capped
hold repair fewer iterations for the same endpoints, so hold after the tree
is 6.4 ps worse; the worst endpoint is the same gather chain scan input. The
cluster was built on the tile views of ``tile-route-4``; ``tile-route-5``
was routed beside it, and the cluster's final report and signoff run read
the views written from that tile.
