tile-route-8: tile-route-7 rebuilt on a new machine
===================================================

The build folder was empty on a new machine, so the tile was built again
with ``make edv_tile-all`` at 6 threads (``EDV_TILE_THREADS`` default), from
the scripts of ``tile-route-7``. Their code is unchanged since then, and
only comments differ. Synthesis to abstract took 177 minutes, 146 of them
in detailed routing, against 69 and 55 minutes for ``tile-route-7`` on the
earlier machine (2.0 GHz cores here).

The result repeats ``tile-route-7`` exactly:

==========================================  ===================  ===================
figure                                      tile-route-7         tile-route-8
==========================================  ===================  ===================
router violations by pass                   12,127 ... 14, 0     12,127, 1,755,
                                                                 1,500, 80, 15, 14,
                                                                 14, 0
wire length                                 216,910 um           216,910 um
vias                                        375,556              375,556
stage spread (``make stage-balance``)       110.1 ps             110.1 ps
largest flop fanout (``make fanout``)       24                   24
tile LEF                                    -                    equal to the one
                                                                 written from the
                                                                 tree-step database
==========================================  ===================  ===================

.. code-block:: text

   spread 110.1 ps, limit 120 ps: PASS
   largest 24 loads, 0 flops over 24: PASS

signoff-tile-3
--------------

``signoff run signoff/edv_tile.toml -j 5 --out build/signoff/edv_tile`` on
this database took 33 minutes and gives the same verdict and figures as
``tile-route-7``'s whole run:

.. code-block:: text

   figures: ... cell_area_um2=5590.6 wire_length_um=2.1691e+05 power_mw=19.615 period_ns=0.938
            setup_slack_ns=0.052528 hold_slack_ns=0.004733 timed_endpoints=39920 exceptions=1
   SIGNOFF PASS edv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
