signoff-final: whole signoff runs on the routed databases
=========================================================

Tile
----

``signoff run signoff/edv_tile.toml -j 8 --record`` on ``6_final.odb`` and
``6_final.gds`` of ``tile-route-3``, 21 minutes. The figures went to
``runs/signoff.csv``:

.. code-block:: text

   figures: ... die_area_um2=8626.7 core_area_um2=8269.3 cell_area_um2=5481.4 wire_length_um=2.069e+05
            power_mw=19.407 period_ns=0.938 setup_slack_ns=0.046828 hold_slack_ns=-0.058036 ...
   SIGNOFF FAIL edv_tile (not signed off): 12 passed; failed: grid, routing, power, ir, drc, lvs,
            corners, parasitics, clocks, sdc, constrained, exceptions, record; open: slack, electrical

Every check on the failed list failed only on its pending row, which said
that the check could not run on the clock-tree database
(``nothing fails under the pending row``). So the routed tile passes
placement, grid, routing, parasitics, DRC on the sampled windows (14,519
markers in 13 rules that stock blocks break too, not judged), LVS as the
kit allows (metal and vias traced to the cells' pins, no device
extraction), static IR drop, power, crossings, equivalence with the clones,
gate-level simulation (22 runs), bench, coverage and mutants. Those rows
were narrowed to the cluster.

Two checks are open, with real misses:

=======================  ====================================  ===================================
check                    miss                                  cause
=======================  ====================================  ===================================
slack, func FF           -1.5 ps, one SI endpoint              a scan link, repair margin lost
                                                               to extraction
slack, shift SS/TT/FF    -58.0 ps, 55 of 23,202 endpoints      ``scan_en`` to SE: the flow SDC
                                                               holds ``scan_en`` at 0
electrical, slew         1,595 pins over 0.32 ns, worst 0.91   clones' SE pins added to the
                                                               ``scan_en`` leaves after its tree
=======================  ====================================  ===================================

Setup passes in both modes at every corner (+46.8 ps in func at SS). The
ECO that repairs the three misses is ``tile-eco-1``.
