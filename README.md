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

![edv_cluster placed](runs/pictures/edv_cluster_place.png)

![edv_tile routed](runs/pictures/edv_tile_route.png)

![edv_cluster routed in one pass, router markers in white](runs/pictures/edv_cluster_route.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and packets in [doc/interface.rst](doc/interface.rst), integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are routed and streamed to GDS. The tile has had a whole
`signoff run` on its final database; the cluster's ran every check but levels,
record and the GDS rule check, which needs about three and a half hours there and was
stopped after 66 of its 405 windows. The tile is routed clean on M2 to M5; its
run is OPEN on hold (scan enable in shift mode, -58.0 ps, and one functional
path, -1.5 ps) and on slew at the flop clones' scan enables
(runs/tile-route-4.rst). An ECO for those is scripted but has not yet routed
(runs/tile-eco-2.rst). The cluster is routed in one pass of the detailed
router, so it is dirty: 25,010 markers, almost two thirds of them among the
centre's cells between the SRAMs (runs/cluster-route-4.rst). Its run
fails, first of all because the scan chain reordering after the clock tree
removed a buffer that also drove functional logic, which leaves one pin
undriven and breaks equivalence and the gate-level benches; the reordering is
mended for the next build, with the figures of the run in
runs/signoff-cluster-1.rst. The design is **not signed off**. Open items
stand in [signoff/pending](signoff/pending), and the runs behind every
figure in [runs/](runs/README.rst).

The RTL is frozen. The tile's outline is 92.880 x 92.880 um (8,626.7 um2, from
58% utilization) and the cluster's 913.680 x 211.680 um (193,407.8 um2); a
later RTL change needs a reason from a report, a review or a failing test.

| target | figure | measured | run |
|---|---|---|---|
| throughput, `cells_per_tile_cycle` | at least 486 | 513.6 | bench `test=workload`, [cluster-gather](runs/cluster-gather.rst) |
| tile setup at SS | WNS no worse than -47 ps | +46.8 ps (signoff, extracted) | [tile-route-4](runs/tile-route-4.rst) |
| tile hold at FF | no miss | -1.5 ps on one path in func; -58.0 ps on `scan_en` in shift (open) | [tile-route-4](runs/tile-route-4.rst) |
| cluster setup at SS | WNS no worse than -47 ps | -225.1 ps in func on the one-pass route, -5.73 ns on `scan_en` in shift (open) | [signoff-cluster-1](runs/signoff-cluster-1.rst) |
| cluster hold at FF | no miss | -226.1 ps on 1,850 endpoints, scan links (open); -90.0 ps after the tree | [signoff-cluster-1](runs/signoff-cluster-1.rst), [cluster-cts-3](runs/cluster-cts-3.rst) |
| global route overflow | none | tile 0; cluster 88 edges on M7 in the tiles' strap rows (open) | [cluster-route-4](runs/cluster-route-4.rst) |
| tile detailed route | no violation | 0 after 7 passes | [tile-route-4](runs/tile-route-4.rst) |
| cluster detailed route | no violation | 25,010 markers after one pass, 63% in the centre (open) | [cluster-route-4](runs/cluster-route-4.rst) |
| stage balance | within 120 ps | 130.7 ps on the routed tile (open; 115.2 ps after the tree) | `make stage-balance` on [tile-route-4](runs/tile-route-4.rst) |
| fanout of a tile flop | at most 24 loads | 24 on the routed tile (1,538 before cloning) | `make fanout` on [tile-route-4](runs/tile-route-4.rst) |
| tile utilization | 58% | 57.9% at the floorplan | [tile-cts-2](runs/tile-cts-2.rst) |
| plain channels between tiles | at most 12 um | 8.64 um (the middle channel is a 23.76 um logic channel) | [cluster-place-4](runs/cluster-place-4.rst) |
| tile M6 under straps | at most 15% of tracks | 7.7% | [tile-cts-2](runs/tile-cts-2.rst) |
| SLVT share | at most 25% of cells | tile 10.7%, cluster 8.0% (final databases) | [signoff-cluster-1](runs/signoff-cluster-1.rst) |
| scan chains | at most 400 flops | tile 19 of 392, cluster 24 of 341 and 1 of 293 | [tile-cts-2](runs/tile-cts-2.rst) |
| scan shift through every chain | no wrong or missing bit | pass: tile 19 chains, cluster 272 chains, both on final netlists | [signoff-cluster-1](runs/signoff-cluster-1.rst) |
| four-state reset simulation | no unknown control output | pass at both levels (synthesized netlists) | [signoff-cts](runs/signoff-cts.rst) |
| flat timing across the levels | as each level | routed tile, cluster estimated: setup -24.9 ps out of the tiles at SS, hold -86.9 ps into them at FF, inside-tile hold 12.0 ps worse than alone (open) | [flat-tile-routed](runs/flat-tile-routed.rst) |
| equivalence with flop clones | holds | tile passes; cluster fails on the routed netlist, 266 registers behind one undriven pin (open) | [signoff-cluster-1](runs/signoff-cluster-1.rst) |
| gate-level simulation | every bench run | tile final netlist passes; cluster final netlist fails, same cause (open) | [tile-route-4](runs/tile-route-4.rst), [signoff-cluster-1](runs/signoff-cluster-1.rst) |
| pass latency | 8 cycles in every instance | RTL assertions pass in all bench runs | bench |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| cells | 432,000 planned | 13 x 29,186 + 33,982 = 413,400 (synthesis) | [tile-stage-balance](runs/tile-stage-balance.rst) |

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
make edv_tile-eco          # slew and hold ECO on the routed tile (not yet routed, runs/tile-eco-2.rst)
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
