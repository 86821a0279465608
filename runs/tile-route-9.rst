tile-route-9: tile-route-8 rebuilt on a new machine
===================================================

The build folder was empty on a new machine (15 AMD EPYC cores), so the
tile was built again with ``make edv_tile-all`` at 6 threads
(``EDV_TILE_THREADS`` default). Its tree step was run again from the
placement with ``make edv_tile-cts``, because a script that the first
attempt's shift-hold session was reading changed while it ran
(``flow/common/shift_hold.tcl`` at commit ``5761101`` now sources
``hold_cells.tcl``, which does nothing where ``EDV_HOLD_CELLS`` is unset, as
in the tile's flow). Synthesis to placement took 4 minutes, the tree step 3,
global routing 5 and detailed routing 59, against 146 for detailed routing
on the earlier machine.

The result repeats ``tile-route-8``:

==========================================  ===================  ===================
figure                                      tile-route-8         tile-route-9
==========================================  ===================  ===================
wire length                                 216,910 um           216,910 um
vias                                        375,556              375,556
stage spread (``make stage-balance``)       110.1 ps             110.1 ps
largest flop fanout (``make fanout``)       24                   24
==========================================  ===================  ===================

signoff-tile-4
--------------

``signoff run signoff/edv_tile.toml -j 4 --out build/signoff/edv_tile`` on
this database took 21 minutes and gives ``signoff-tile-3``'s verdict and
figures:

.. code-block:: text

   figures: ... cell_area_um2=5590.6 wire_length_um=2.1691e+05 power_mw=19.615 period_ns=0.938
            setup_slack_ns=0.052528 hold_slack_ns=0.004733 timed_endpoints=39920 exceptions=1
   SIGNOFF PASS edv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
