cluster-route-4: cluster routed in one pass, markers located in the centre
==========================================================================

``make edv_cluster-route`` on the tree of ``cluster-cts-3``: global routing
(10 rip-up rounds, 12.5 minutes) left 88 overflowing edges, all on M7, in
the gcell rows 2 um and 13 um inside the tiles' pin edges, which hold the
tiles' M6 strap pairs and where the router gives the vertical layers no
capacity (``capacity:0 usage:1``), as in ``cluster-route-1``:

.. code-block:: text

   M6             3318294        638307           19.24%             0 /  0 /  0
   M7             4434517         48953            1.10%             0 /  2 / 88
   Total         15738399       2140214           13.60%             0 /  2 / 88

Detailed routing ran first with 11 threads and ``DETAILED_ROUTE_END_ITERATION
= 1``, which is two passes, iterations 0 and 1. The first pass took 79.7
minutes, beside the tile's route, and left 25,010 violations. The second ran
at about half the first's pace (20% of the die in 27 minutes, the count then
at 19,755), which would have ended too late for a signoff run in the
session, so the run was stopped, the setting changed to 0 (one pass), and the
router started again from ``5_1_grt.odb`` with 13 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25010.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    253      0    126      0    211      0     49      0
   EOL                  0   1136      0    249      0    154      0     17      0     25      0      1
   Metal Spacing      101   1200      0   1560      0    356      0     57      0     67      0      4
   Recheck             15   3042      0   2536      0   1000      0    290      0    100      0     11
   Short                0   2166    104    886     11    380     23     77     37    533      5     43
   eolKeepOut           0   6381      0    933      0    694      0     66      0    108      0      3
   [INFO DRT-0267] cpu time = 10:23:30, elapsed time = 00:53:30, memory = 26780.73 (MB), peak = 29988.64 (MB)
   Total wire length = 1224502 um.

Both first passes gave the same count and table at 11 and 13 threads. The
pass took 53.5 minutes with the machine nearly to itself. ``5_route.odb`` is
the cluster's first routed database, dirty.

Where the markers lie
---------------------

``scripts/drc_regions.tcl`` counts the router's markers by region of the
floorplan from ``5_route_drc.rpt`` and the routed database; it stops on a
line it can't read, and did so on a report with one line of text added:

.. code-block:: text

   markers 25010; die 913.68 x 211.68 um; centre x 403.92 to 611.28; middle channel y 93.96 to 117.72; tile edge band 2.0 um
   region                  markers  with a supply net
   centre                    15713     1191
   middle channel             6178      506
   tile edge                  1889      169
   sram                       1103       92
   plain channel or edge       127       47
   centre / M2                                  8804
   centre / M3                                  4395
   middle channel / M2                          3696

None lies over a tile. Almost two thirds are in the centre, and most of
those on M2 and M3, as end-of-line keep-outs (4,931), rechecks (4,410),
shorts (2,535) and spacing (2,478); fewer than one in ten touches a supply
net. That points at pin access among the centre's standard cells rather than
at the grid or the buses over the tiles. The centre's placed cell density
reaches 0.60 to 0.67 in 10 um bins between x = 460 and 540 um (a scratch
count on ``3_place.odb``), at ``PLACE_DENSITY`` 0.60. Spreading the centre's
cells (a lower target density there, or a site of padding beside each cell)
is the next change to judge at global route before the next detailed route.

The final report's routing picture of ``6_final.odb`` (reduced with
``convert``) shows the markers (white) in the centre, most thickly in the
passages between the SRAMs (blue) and north of them, and along the middle
channel's buses:

.. image:: pictures/edv_cluster_route.png
   :width: 900
   :alt: edv_cluster routed in one pass, with the router's markers

The spreading should therefore be judged first between the SRAMs, where the
logic that feeds them sits in the narrowest space.
