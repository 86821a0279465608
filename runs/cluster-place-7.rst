cluster-place-7: placement on the tile abstract without M6 obstructions
=======================================================================

``make edv_cluster-synth edv_cluster-floorplan edv_cluster-place`` with
``EDV_CLUSTER_WORK=build/edv_cluster_p`` and 6 threads, on the tile abstract
that ``flow/edv_tile/abstract.tcl`` writes since ``cluster-grt-2`` (no M6
obstruction; 19 M6 supply pin shapes), from ``tile-route-6``'s database.
Everything else is ``cluster-place-6``'s flow.

The figures are those of the place step's report
(``flow/edv_cluster/place_report.tcl``), at SS with ideal clocks:

==========================================  ==================  ==================
figure                                      cluster-place-6     cluster-place-7
==========================================  ==================  ==================
worst setup slack, func                     +73.2 ps            +16.3 ps
global-route overflow, place report's own   82 edges            52 edges
of those in the centre                      -                   41
of those in the middle channel, west part   -                   11
design area (tiles and SRAMs included)      -                   129,691 um2, 68%
==========================================  ==================  ==================

The place report's global route is a single route with the congestion
rounds of ``fastroute.tcl``; it says where the router starts, not where it
ends. ``cluster-place-6``'s 82 edges lay mostly over the tiles' M6 strap
rows; none of this run's lie there. The smaller setup slack is the timing
driven placement's own result on the new views and was not read further;
the tree step repairs setup (``cluster-cts-9``).

The run's database is the start of ``cluster-cts-6`` to ``cluster-cts-9``.
