signoff-cluster-6: the cluster's whole signoff run after the two ECO rounds
===========================================================================

``signoff run signoff/edv_cluster.toml -j 10 --record --out
build/signoff/edv_cluster`` (signoff 1.6d) at commit ``8ce3e8b`` on the
final database and GDS of ``cluster-eco-3`` (``runs/cluster-eco-2.rst``),
with the views and GDS of ``tile-route-10``. The run before the ECO is
``signoff-cluster-5``.

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``ir`` fails only because the pending row ``edv_cluster:ir`` no longer has
a miss under it, and the row has been removed since. ``record`` wrote this
run's figures into ``runs/signoff.csv``.

=======================================  =============================  =============================
figure                                   signoff-cluster-5              signoff-cluster-6
                                         (cluster-route-12)             (cluster-eco-3)
=======================================  =============================  =============================
setup, func, SS                          -186.0 ps, 2,056 endpoints     -217.3 ps, 3,416 endpoints
hold, SS (func / shift)                  -192.2 / -192.2 ps             -0.9 / -15.7 ps
hold, FF (func / shift)                  -141.4 / -141.4 ps             -25.0 / -52.3 ps
port-register skew, SS                   48.2 ps, 5 of 521 over         53.1 ps, 28 of 521 over
clock slew, TT (limit 60 ps)             87.6 ps on 5 pins              120 ps on 1 pin
pins over 0.32 ns of slew, SS            148                            36
load                                     pass                           pass
static drop, VDD / VSS                   2.0306% / 1.96%                1.12% / 0.93%
power at TT, workload                    336.3 mW                       336.4 mW
routing, LVS, DRC                        pass                           pass (DRC on 405 of 2,024
                                                                        windows, 2,325 s)
=======================================  =============================  =============================

The worst setup path starts at ``u_ref_buffer.queue_head[1][0]`` and ends at
``u_ref_buffer.free_map[142]/D``. It passes through three delay cells that
the second ECO round's hold repair added (``hold35077`` to ``hold35079``,
about 80 ps each at SS), on gates that the ``free_map`` paths share with
the hold path into ``u_ref_buffer.gen_bank[3].u_sram.u_ram/addr_in[2]``:

.. code-block:: text

     1    0.7865    0.0287    0.0806    1.3674 v hold35077/Y (HB4xp67_ASAP7_75t_L)
     1    0.6011    0.0263    0.0771    1.4746 v hold35078/Y (HB4xp67_ASAP7_75t_L)
     1    0.9567    0.0309    0.0819    1.5971 v hold35079/Y (HB4xp67_ASAP7_75t_L)
     ...
                                       -0.2173   slack (VIOLATED)

That repair stopped at -26.47 ps on the SRAM address (RSZ-0064), and the
round's own timing, which has no parasitics on the nets that the round
makes, read setup -42.09 ps. The worst drop on VDD is now at
``delaybuf_11_clk`` at (416.18, 133.65) um, 7.9 mV, and no longer in a tile.
The clock leaf inputs are no longer among the worst slews. Port-register
skew and clock slew are worse than before the ECO: ``u_parser.entry_count[0]``
is clocked 53.1 ps after its clock's mean, and
``gen_quadrant[1].u_feeder.stage_data[3]``'s clock pin reads 120 ps of slew
at TT.

Project checks
--------------

The project's own checks on the final databases of ``tile-route-10`` and
``cluster-eco-3`` (``make project-checks``, run beside this signoff run):

- ``make scan-shift`` passes: 276 cluster chains, 36,165 bits, 5,239 clone
  bits equal to their originals; every bad input fails.
- ``make four-state`` passes on both synthesized netlists and fails on both
  bad inputs.
- ``make stage-balance`` and ``make fanout`` pass on the tile, which is
  unchanged.
- ``make floorplan-final`` passes at both levels; the cluster's SLVT share is
  10.0% (5,831 of 58,469 cells).
- ``make flat-timing`` (``func``) fails where the cluster alone fails: at
  SS setup -217.3 ps (3,500 endpoints) and hold -0.9 ps (2), at FF hold
  -25.0 ps (15). Inside the tiles hold is +23.2 ps at SS and +4.7 ps at FF,
  the tile's own figures.

The run took 39 minutes. Its placement check counts 58,469 placed cells and
9,255.5 um2 of standard-cell area (55,471 and 8,927 on cluster-route-12),
with 1,366,977 um of wire and 761,381 vias.
