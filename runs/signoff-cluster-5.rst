signoff-cluster-5: the cluster's whole signoff run on cluster-route-12
======================================================================

``signoff run signoff/edv_cluster.toml -j 10 --record --out
build/signoff/edv_cluster`` (signoff 1.6d) at commit ``9f4b333`` on
``cluster-route-12``'s final database and GDS, with the views and GDS of
``tile-route-10`` (``signoff-tile-5``, SIGNOFF PASS). It took 45 minutes
(drc 2,315 s):

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` fails because the static drop on VDD passed the cluster's 2.0% for
the first time; it now has a pending row. ``record`` wrote this run's
figures into ``runs/signoff.csv``.

Figures (signoff's, ``build/signoff/edv_cluster/report.json``):

.. code-block:: text

   setup, func, SS       -186.0 ps   gen_tile[3].u_tile/gather_kind to gen_side[0].u_gather_chain.place_item[424]/D,
                                     2,056 of 24,503 endpoints
   setup, shift          +467.8 ps at SS; scan_en to the tiles' scan_en pins +3.32 ns
   hold, func and shift  -192.2 ps at SS, scan_in[81] to gen_tile[4].u_tile/scan_in[5] (228 endpoints)
                         -141.4 ps at FF, u_ref_buffer.queue_count[1][14] to u_ref_buffer.request_open[4]/D (876)
   hold, shift, scan_en  -12.3 ps at SS and -7.1 ps at FF at gen_tile[4].u_tile/scan_en; the other 12 tiles pass
   port-register skew    48.2 ps at SS against 46.9, 5 of 521 over (u_parser.second_data[185])
   clock slew            87.6 ps at TT against 60, 5 of 10,528 pins
   slew                  148 pins over 0.32 ns at SS, worst 0.555 ns at clkbuf_leaf_174_clk_regs/A; 93 at FF
   static drop           2.0306% (14.2 mV) on VDD against 2.0%, 1.9606% on VSS
   power                 336.3 mW at TT on test=workload, 310.5 mW of it in the tiles and SRAMs
   routing, lvs, drc     no marker, no short, pass in the judged rules on 405 of 2,024 windows
   crossings             pass, 4,519 crossings
   placed cells          55,471; standard-cell area 8,927 um2; wire 1,337,037 um, 723,911 vias

Against ``signoff-cluster-4`` (``cluster-route-11``) setup is 31.4 ps worse,
hold 150.9 ps worse at SS and 94.3 ps at FF, the slew misses rise from 80
pins to 148, and port-register skew falls from 76.4 to 48.2 ps. The worst
paths and slews sit behind the register tree's long level-4 nets, as
``runs/cluster-route-12.rst`` shows. The drop rose with the 2,056 new
flops (power 336.3 mW against 328.3).

The cluster's ``shift`` mode now times ``scan_en`` into every tile through
the tile's views: 39 setup and hold paths end on the tiles' ``scan_en``
pins, where ``signoff-cluster-4`` had none.

Project checks
--------------

The project's own checks on the final databases of ``tile-route-10`` and
``cluster-route-12``:

- ``make scan-shift`` passes after its fix of commit ``3de9ec1``: 276
  cluster chains, 36,165 bits, 5,239 clone bits equal to their originals;
  every bad input fails. Before the fix it shifted chain 271 on
  ``fabric_clk`` and read the fabric chain, now 275, as unknown.
- ``make four-state`` passes on both synthesized netlists and fails on both
  bad inputs; the cluster's bad input is now ``res_tlast`` (commit
  ``20d096f``).
- ``make stage-balance`` (110.1 ps) and ``make fanout`` (24) pass.
- ``make floorplan-final`` passes at both levels.
- ``make flat-timing`` (``func``) fails where the cluster fails: setup
  -189.8 ps (2,066) and hold -182.4 ps (450) at SS, hold -141.4 ps (1,204)
  at FF. Inside the tiles hold is +4.7 ps at FF and +23.2 ps at SS, the
  tile's own figures.

The ECO (``make edv_cluster-eco``) has not run on this database.
