signoff-cluster-3: the cluster's whole signoff run on cluster-route-9
=====================================================================

``signoff run signoff/edv_cluster.toml -j 12 --record`` (signoff 1.6d) at
commit ``2b44709`` on ``cluster-route-9``'s final database and GDS, with the
tile's views and GDS of ``tile-route-7``. It took 44 minutes (drc 2,612 s):

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 21 passed; failed: rtl, crossings, routing, ir, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``rtl`` and ``ir`` fail only on their pending rows: the RTL comparison on
the final netlist now passes (the names that synthesis keeps since
``cluster-place-6``), and so does the static drop. Both rows are removed.
``crossings``, ``routing`` and ``lvs`` failed with no pending row and now
have one each.

Figures (signoff's, ``build/signoff/edv_cluster/report.json``; 16 of them
in ``runs/signoff.csv``):

.. code-block:: text

   setup, func, SS       -299.0 ps   core_reset to gen_side[0].u_gather_chain.place_item[436]/D, 1,228 of 20,319 endpoints
   hold, func and shift  -143.3 ps at SS, scan_in[24] to gen_tile[1].u_tile/scan_in[5] (352 endpoints)
                         -67.5 ps at FF, gen_quadrant[3].u_feeder.stage_data[249] to gen_tile[12].u_tile/feed_data[121] (929)
   port-register skew    68.6 ps at SS against 46.9, 15 of 521 over (u_parser.reserve_low)
   clock slew            72.6 ps at TT against 60, 1 of 8,450 pins (u_parser.cfg_enable[12])
   slew                  272 pins over 0.32 ns at SS, worst 0.4525 ns at _37091_/A2; capacitance over on 4 pins
   static drop           VDD 1.977% (13.8 mV at gen_tile[7].u_tile), VSS 1.909%, against 2.0%
   power                 329.3 mW at TT on test=workload, 303.6 mW of it in the tiles and SRAMs
   routing               2 router markers on M3 (VSS spacing with net26136, VDD short with net35119)
   lvs                   1 short, VDD to net35119 at (71.513, 112.590) um
   drc                   pass in the judged rules on 405 of 2,024 windows
   crossings             u_result_fifo.read_state[1] (fabric_clk) to u_result_fifo.u_request_sync.meta (clk)
                         is not listed, and logic that joins read_state[0] and [1] stands ahead of the synchronizer
   placed cells          66,441; standard-cell area 8,568 um2; wire 1,302,339 um

The crossing comes from the RTL: ``request = read_state == READ_REQUEST``
in ``rtl/edv_result_fifo.sv`` decoded the 2-bit state into the
synchronizer. Earlier netlists recoded ``read_state`` one-hot, where
``request`` was a single flop, and ``signoff-cluster-2`` passed
``crossings``; synthesis keeps FSM encodings since ``cluster-place-6``.
After this run ``request`` became a register of its own, set in reset and
cleared with the move to ``READ_WAIT``, with an assertion that it equals
the state decode in every bench run; with the clearing line taken out of a
copy of the RTL, the bench's ``idle`` run stops on that assertion at 27 ns. ``signoff run --only
lock,design,bench,mutants,coverage`` on the changed RTL passes (cluster
mutant survivor 93 as before). The routed database of this run is from the
RTL before the change, and the cluster has not been built again from it.

After the pending rows were changed, ``signoff run --only
rtl,ir,crossings,routing,lvs -j 8`` on the same database (before the RTL
change) gave ``rtl`` and ``ir`` PASS and ``crossings``, ``routing`` and
``lvs`` OPEN under their new rows (``build/signoff/edv_cluster_rows``).

The project's checks on the same final databases: ``make floorplan-final``
passes at both levels (cluster: 272 chains traced, 292 to 392 flops, 0
over 400); ``make scan-shift`` passes (272 chains, 36,148 bits, 5,239 clone
bits equal to their originals); ``make four-state`` passes on both
synthesized netlists and fails on both bad inputs; ``make flat-timing``
fails where the cluster fails (setup -299.0 ps at SS, hold -150.2 ps at SS
and -80.1 ps at FF), with every tile instance searched and inside-tile hold
0.0 ps worse flat than alone at both corners (4.7 ps at FF, 12 ps margin).
``make handoff`` wrote both levels' views to ``build/handoff`` with its
manifest; its tile pin table equals ``doc/tile_pin_order.csv``.
