cluster-place-1: first cluster placement
========================================

Synthesis, floorplan, macro and tile placement, power grid and placement of
``edv_cluster`` with 4 threads, on the tile's abstract from ``tile-place-2``
(a placed database, so the tile's clock insertion has no tree behind it).
This run was made with ``TILES`` at 16, before the first synthesis set it to
13, so the strip held eight tiles a row.

.. code-block:: text

   Placed timing, ideal clocks, placement parasitics (ps)

   slow  clk        setup   -260.7 hold     30.6
   slow  fabric_clk setup    278.9 hold     31.7
   fast  clk        setup    253.2 hold     -8.6
   fast  fabric_clk setup    448.4 hold     15.8

The floorplan check (``scripts/check_floorplan.py``) passed on this database:
16 tiles, north row R0 and south row MX, 13 channels with the widest at
11.88 um, the six 256x128 macros upright across the middle channel in pairs
with their pins facing out, and every port on its planned edge.

Global routing at the end of placement still reported horizontal congestion
near the reference banks' read pins and along the gather chains over the
east tiles, and setup on ``clk`` misses by 261 ps, far beyond the 47 ps
allowed at this stage. The cluster has not yet been placed with 13 tiles, so
the cause of the miss (channel wire length against register stages, or
congestion detours) has not been read from the paths. This is open.
