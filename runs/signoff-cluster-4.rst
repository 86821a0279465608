signoff-cluster-4: the cluster's whole signoff run on cluster-route-11
======================================================================

``signoff run signoff/edv_cluster.toml -j 10 --out build/signoff/edv_cluster``
(signoff 1.6d) at commit ``6bb0679`` on ``cluster-route-11``'s final
database and GDS, with the tile's views and GDS of ``tile-route-9``. It took
45 minutes (drc 2,643 s):

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 23 passed; failed: crossings, routing, lvs, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``crossings``, ``routing`` and ``lvs`` fail only on their pending rows:
nothing fails under them, so the three rows are removed. The routed
database has no router marker and no LVS short, and the result FIFO's
request register (the RTL change after ``signoff-cluster-3``) passes the
crossing check on a routed database. ``record`` fails because
``runs/signoff.csv`` holds ``signoff-cluster-3``'s figures; this run was
made without ``--record``.

Figures (signoff's, ``build/signoff/edv_cluster/report.json``):

.. code-block:: text

   setup, func, SS       -154.6 ps   gen_side[1].u_gather_chain.place_item[128] to
                                     u_result_fifo.gen_entry[5].gen_quarter[2].u_gate.gate/ENA, 3,302 of 20,321 endpoints
   setup, shift          +564.7 ps at SS
   hold, func and shift  -41.3 ps at SS, gen_side[0].u_gather_chain.south_ack[1] to gen_tile[5].u_tile/gather_ack (142 endpoints)
                         -47.1 ps at FF, scan_in[250] to gen_quadrant[0].u_feeder.stage_data[33]/SI (229)
   port-register skew    76.4 ps at SS against 46.9, 310 of 521 over (reset_done)
   clock slew            82.2 ps at TT against 60, 7 of 8,451 pins (core_reset's CLK)
   slew                  80 pins over 0.32 ns at SS, worst 0.407 ns at place15491/Y; 33 at FF
   static drop           1.977% (13.8 mV) against 2.0%
   power                 328.3 mW at TT on test=workload, 303.6 mW of it in the tiles and SRAMs
   routing, lvs          no marker, no short
   drc                   pass in the judged rules on 405 of 2,024 windows
   placed cells          49,572; standard-cell area 7,663 um2; wire 1,260,014 um, 635,897 vias

Against ``signoff-cluster-3`` (``cluster-route-9``, the RTL before the
request register) setup is 144 ps better, hold 102 ps better at SS and
20 ps at FF, and the slew misses fall from 272 pins to 80; port-register
skew is 7.8 ps worse.

The ECO (``make edv_cluster-eco``), which places clock repeaters and
repairs slew, setup and hold on the routed parasitics, is not part of
``make edv_cluster-all`` and has not run on this database. Its repair on a
copy, before its route, is in ``runs/cluster-eco-1.rst``.

Project checks
--------------

``make project-checks`` on the final databases of ``tile-route-9`` and
``cluster-route-11``, after this run:

- ``make scan-shift`` passes: 272 cluster chains, 36,148 bits, 5,239 clone
  bits equal to their originals; the tile's 19 chains with 403 clones; every
  bad input fails.
- ``make four-state`` passes on both synthesized netlists and fails on both
  bad inputs.
- ``make stage-balance`` (110.1 ps) and ``make fanout`` (24) pass.
- ``make floorplan-final`` passes at both levels: the cluster's 272 chains
  traced, 293 to 392 flops, 247 through a tile; SLVT 8.7% of the cluster's
  49,572 cells and 10.3% of the tile's.
- ``make flat-timing`` fails where the cluster alone fails. Every tile
  instance is searched, and inside the tiles hold is 0.0 ps worse flat
  (+23.2 ps at SS, +4.7 ps at FF). For the whole cluster: setup -155.7 ps
  at SS (3,312 endpoints), hold -58.8 ps at SS (256) and -47.1 ps at FF
  (412). Its own bad inputs fail as they should.
