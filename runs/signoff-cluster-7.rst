signoff-cluster-7: the cluster's whole signoff run after the third ECO round
============================================================================

``signoff run signoff/edv_cluster.toml -j 10 --record --out
build/signoff/edv_cluster`` (signoff 1.6d) at commit ``c94175c`` on the
final database and GDS of ``cluster-eco-4`` (``runs/cluster-eco-4.rst``),
with the views and GDS of ``tile-route-10``. The runs before it are
``signoff-cluster-6`` (``cluster-eco-3``) and ``signoff-cluster-5``
(``cluster-route-12``, before any ECO).

.. code-block:: text

   SIGNOFF OPEN edv_cluster (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote this run's figures into ``runs/signoff.csv``.

=======================================  ==========================  ==========================  ==========================
figure                                   signoff-cluster-5           signoff-cluster-6           signoff-cluster-7
                                         (cluster-route-12)          (cluster-eco-3)             (cluster-eco-4)
=======================================  ==========================  ==========================  ==========================
setup, func, SS                          -186.0 ps, 2,056 endpoints  -217.3 ps, 3,416 endpoints  -71.5 ps, 2,578 endpoints
hold, SS (func / shift)                  -192.2 / -192.2 ps          -0.9 / -15.7 ps             +20.9 / +20.9 ps
hold, FF (func / shift)                  -141.4 / -141.4 ps          -25.0 / -52.3 ps            -4.4 / -4.4 ps, 3 endpoints
port-register skew, SS                   48.2 ps, 5 of 521 over      53.1 ps, 28 of 521 over     52.8 ps, 30 of 521 over
clock slew, TT (limit 60 ps)             87.6 ps on 5 pins           120 ps on 1 pin             59.0 ps, none over
pins over 0.32 ns of slew, SS            148                         36                          30
load                                     pass                        pass                        pass
static drop, VDD / VSS                   2.0306% / 1.96%             1.12% / 0.93%               1.12% / 0.93%
power at TT, workload                    336.3 mW                    336.4 mW                    336.4 mW
routing, LVS, DRC                        pass                        pass                        pass (DRC on 405 of 2,024
                                                                                                 windows, 2,478 s)
=======================================  ==========================  ==========================  ==========================

The worst setup path runs from ``u_packer.slot_count[0]`` through 17 gates
into the enable of ``u_result_fifo.gen_entry[12].gen_quarter[3].u_gate.gate``,
a clock gate clocked from the macro tree: logic depth, with no delay cell
on it. The three hold misses at FF, the worst
``gen_side[0].u_gather_chain.place_item[473]`` to ``place_item[519]/SI``,
total 8.3 ps. Port-register skew is held by ``u_parser.entry_count[0]``,
clocked 52.8 ps after its clock's mean at SS; the ECO rounds moved no port
register. The worst slew is still at ``place18217/A`` (0.592 ns at SS), then
``hold32282/A``; these pins have not been traced to their cause.

Project checks
--------------

The project's own checks on the final databases of ``tile-route-10`` and
``cluster-eco-4`` (``make project-checks``, run beside this signoff run):

- ``make scan-shift`` passes: 276 cluster chains, 36,165 bits, 5,239 clone
  bits equal to their originals; every bad input fails.
- ``make four-state`` passes on both synthesized netlists and fails on both
  bad inputs.
- ``make stage-balance`` and ``make fanout`` pass on the tile, which is
  unchanged.
- ``make floorplan-final`` passes at both levels; the cluster's SLVT share is
  10.1% (5,915 of 58,485 cells).
- ``make flat-timing`` (``func``) fails where the cluster alone fails: at
  SS setup -71.5 ps (2,651 endpoints), at FF hold -4.4 ps (3). Inside the
  tiles hold is +23.2 ps at SS and +4.7 ps at FF, the tile's own figures,
  0.0 ps worse flat.

The run took 41 minutes. Its placement check counts 58,485 placed cells and
9,258.5 um2 of standard-cell area, with 1,366,978 um of wire.
