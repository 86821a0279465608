# BOWDEN-EDV verifier cluster

The verifier cluster checks candidate alignments for a long-read mapper. It
scores each candidate reference window against a 128-base query segment with a
Myers bit-vector edit-distance engine, and returns the best score, its end
column and a checkpoint of the difference vectors at a configured column. It is
built in ASAP7 at 1,066 MHz as two hardened levels: `edv_tile`, an eight-slot
engine that advances one candidate by four columns every cycle, and
`edv_cluster`, which holds 13 tiles, the job parser, mask queue, reference
buffer, dispatcher, checkpoint store and result packer, eight SRAMs and an
asynchronous result FIFO to the fabric clock.

<img src="runs/pictures/edv_tile_route.png" width="320" alt="edv_tile, routed">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and packets in [doc/interface.rst](doc/interface.rst), integration notes
in [doc/integration.rst](doc/integration.rst), the tile's pin order in
[doc/tile_pin_order.csv](doc/tile_pin_order.csv) and the review table in
[doc/design_review.rst](doc/design_review.rst). The runs behind every figure
are in [runs/](runs/README.rst).

## Status

The flow scripts are those of commit `a289fd5`, and each figure below names
the run that made it. Neither level is signed off at that commit.

- **Tile.** `tile-route-6` brought the stage balance within its target
  (102.7 ps against 120) and made every flop clone shadow its original in
  scan shift. Its whole signoff run passed every check but slew: 33 scan
  enable pins read up to 0.327 ns against 0.32 ns
  ([tile-route-6](runs/tile-route-6.rst)). The ECO that repairs that slew did not finish its route
  ([tile-eco-3](runs/tile-eco-3.rst)), so the tile is not signed off. The earlier
  routed tile, `tile-route-5`, was signed off (SIGNOFF PASS,
  [signoff-tile-2](runs/signoff-tile-2.rst)) but missed the stage balance
  and left the clones off scan.
- **Cluster.** Its last routed database is still the one-pass route of
  `cluster-route-5`, which fails signoff
  ([signoff-cluster-2](runs/signoff-cluster-2.rst)). The causes found there
  are fixed in the scripts and judged on a new build up to global route
  ([cluster-place-6](runs/cluster-place-6.rst),
  [cluster-cts-5](runs/cluster-cts-5.rst)): register names for the RTL
  comparison, the centre's density, the SRAM grid halo behind the IR drop,
  and the scan enable's tree. The scan enable's shift setup miss comes from
  the 938 ps crossing bound between the clocks and is still open. Hold after the tree is
  still short by up to 86 ps on a 25 ps margin, and the cluster has not been
  routed again. Every open item is in [signoff/pending](signoff/pending) with
  its figure.

The RTL is frozen. The tile's outline is 92.880 x 92.880 um (8,626.7 um2, from
58% utilization) and the cluster's 913.680 x 211.680 um (193,407.8 um2).

| target | limit | measured | run |
|---|---|---|---|
| throughput, `cells_per_tile_cycle` | 8,192 cells a cycle for 16 tiles (512 a tile) | 513.6 a tile, 6,676.5 for 13 tiles | bench `test=workload` |
| tile setup at SS (0.63 V, 100 C) | no miss at 1,066 MHz | +44.2 ps, extracted | [tile-route-6](runs/tile-route-6.rst) |
| tile hold at SS and FF | no miss | +3.6 ps at FF, +25.7 ps at SS; shift +25.7 ps | [tile-route-6](runs/tile-route-6.rst) |
| tile slew | 0.32 ns | 0.327 ns on 33 scan enable pins (open) | [tile-route-6](runs/tile-route-6.rst) |
| cluster setup at SS | no miss | -192.2 ps func, shift -5.71 ns (routed, old scripts); after the new tree -1.1 ps func, shift -3.4 ns on the same crossing bound | [signoff-cluster-2](runs/signoff-cluster-2.rst), [cluster-cts-5](runs/cluster-cts-5.rst) |
| cluster hold at SS and FF | no miss | -183.1 ps at FF (routed, old scripts); -86.2 ps after the new tree | [signoff-cluster-2](runs/signoff-cluster-2.rst), [cluster-cts-5](runs/cluster-cts-5.rst) |
| uncertainty, budgets | setup 28 / 38 ps, hold 8 ps; job inputs 375 ps, results 560 ps | in the SDC of each mode, checked by signoff `sdc` | [signoff-tile-2](runs/signoff-tile-2.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| port-register skew | 5% of the period, 46.9 ps | tile 31.9 ps; cluster 106.9 ps at SS (open) | [tile-route-6](runs/tile-route-6.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| stage balance | within 120 ps | 102.7 ps | `make stage-balance` on [tile-route-6](runs/tile-route-6.rst) |
| pass latency | at most 8 cycles, identical in every instance | 8, RTL assertions in every bench run | bench |
| fanout of a tile flop | at most 24 loads, equivalence holds | 24; equivalence passes | `make fanout`, [tile-route-6](runs/tile-route-6.rst) |
| scan | full scan, chains of at most 400 flops, shift at 100 MHz | tile 19 chains of 391 to 392 with 403 clones shadowing; cluster 272 chains; shift passes | `make scan-shift`, `make floorplan-final` on [tile-route-6](runs/tile-route-6.rst) |
| tile utilization | 58% | 57.9% at the floorplan (67.6% routed) | [tile-route-6](runs/tile-route-6.rst) |
| die area | frozen outline: tile 8,627 um2, cluster 193,408 um2 | 8,626.7 and 193,407.8 um2 | signoff `goals` |
| placed cells | about 432,000 in all | 13 x 33,169 (tile-route-6) + 44,524 (cluster-route-5) = 475,721 | signoff `placement` |
| plain channels between tiles | at most 12 um | 8.64 um | [cluster-place-4](runs/cluster-place-4.rst) |
| SLVT share | at most 25% at each level | tile 10.3%, cluster 8.0% | `make floorplan-final` |
| static IR drop | 3% a rail, 1.0% tile and 2.0% cluster | tile 0.71%; cluster 7.58% (routed, old grid), placed estimate 4.80% to 1.19% with the new grid | [tile-route-6](runs/tile-route-6.rst), [cluster-place-6](runs/cluster-place-6.rst) |
| power | SRAMs at 3 mW each | tile 19.6 mW; cluster 74.1 mW without the tiles (workload activity) | [tile-route-6](runs/tile-route-6.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| DRC | no violation | tile 0; cluster 1,354 markers (open) | [tile-route-6](runs/tile-route-6.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| LVS | no class beyond a stock block's | tile pass; cluster 1,196 shorts (open) | [tile-route-6](runs/tile-route-6.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| antennas | no violation | the kit has no antenna rules (N/A) | signoff `antenna` |
| global route overflow | none | tile 0; cluster 143 edges after 20 rounds, 142 over the tiles' pin edges and none in the centre (open) | [tile-route-6](runs/tile-route-6.rst), [cluster-cts-5](runs/cluster-cts-5.rst) |
| flat timing | as each level alone | every tile instance searched; inside-tile hold 5.0 ps worse flat, within the 12 ps margin; fails where the cluster fails | `make flat-timing` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

## Tools

The project needs, on the machine: the `signoff` command (the project's
sign-off, read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13 and Python 3. Nothing else is installed by the
project.

## Use

```
make cases                 # regenerate tests/cases from the reference model
make sim                   # every bench run in Verilator
make edv_tile-all          # tile: synth, floorplan, place, cts, route, final, abstract (each also alone)
make edv_tile-eco          # slew and hold ECO on the routed tile, with a 10% slew margin
make edv_cluster-all       # cluster on the tile's views: synth to final
make signoff-runs          # signoff at both levels, tile first
make project-checks        # scan shift, four-state, stage balance, fanout, floorplan, flat timing
make signoff               # all of the above from a clean checkout (hours, outside CI)
```

Build results go to `build/`. Each flow stage starts from the database that
the stage before saved.

## Test command

```
make ci
```

It runs `signoff lock`; `signoff run --only lock,design,bench,mutants,coverage`
at both levels; the tile flow through placement; `signoff run --early` on the tile's
placed database and the cluster's synthesized netlist; and
`scripts/check_floorplan.py` on the placed tile, once on the real database and
once on a corrupted copy that must fail.
