flat-tile-routed: flat timing with the routed tile and the cluster's clock tree
===============================================================================

``scripts/flat_timing.tcl``, one sta session a corner, with the routed
tile's ``6_final.v`` and ``6_final.spef`` in all 13 instances and the tile's
views from ``6_final.odb``, against the cluster of ``cluster-cts-2``. The
cluster's netlist and SPEF were written from its ``4_cts.odb`` with placement
parasitics (``FLAT_RUN=export-cluster FLAT_EXPORT_STAGE=4_cts``), clock wires
on M7 as in its flow. The cluster figures are therefore estimates; the
tile's are extracted.

.. code-block:: text

   flat against each level alone (ps)          slow                        fast
                                 flat   tile alone  cluster view    flat  tile alone  cluster view
   clk setup WNS                -24.9         46.8          -1.0   226.5       382.7         226.5
   clk hold WNS                 -73.6         15.3         -75.6   -86.9        -1.5         -72.5
   inside tiles hold              5.7         15.3             -   -13.5        -1.5             -
   into tiles setup              33.2        176.0          57.2   347.1       382.7         392.3
   into tiles hold              -42.6         34.2           9.7   -86.9         3.4         -55.2
   out tiles setup              -24.9        494.0          12.0   350.6       593.2         368.6
   out tiles hold                36.4         49.1          53.4    -1.0        13.2          11.4

   hold inside the tile: alone -1.5 ps, flat -13.5 ps at gen_tile[9].u_tile, flat minus alone -12.0 ps

(The slow tile-alone column comes from the tile's own session on the same
inputs, which ran in another folder, so the slow flat run reported its
summary as missing.)

Inside the tiles, hold is now 12.0 ps worse flat than alone at FF and 9.6 ps
at SS, where the clock-tree estimates of ``flat-cts`` showed no difference.
The tile's hold margin of 5 ps covers neither, and the routed tile already
reads -1.5 ps alone, so the margin needs to rise to about 19 ps (the 12 ps
difference plus the 6.5 ps that extraction took from the flow's margin).
That should be set once the figure is read again with the routed cluster.
Across the boundary the cluster's view stays optimistic: setup out of the
tiles at SS reads -24.9 ps flat against +12.0 ps in the view, and hold into
the tiles at FF -86.9 ps against -55.2 ps. Both runs also stop on the
script's own guard, because more than 200,000 inside-tile hold paths were
reported and some tiles may be missed; raising that bound is left for the
run on routed views.
