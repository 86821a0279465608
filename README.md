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

The tile's figures come from the flow scripts of commit `baa8e28`, built
again with the same result on this machine at commit `5761101`
([tile-route-9](runs/tile-route-9.rst)). The cluster's figures come from
its build at commit `5761101` on those tile views, routed and signed off
at commit `6bb0679` ([cluster-route-11](runs/cluster-route-11.rst),
[signoff-cluster-4](runs/signoff-cluster-4.rst)). Each figure below names
the run that made it. The tile is signed off and the cluster is not.

- **Tile.** Signed off: the whole signoff run ends SIGNOFF PASS on
  `tile-route-7` with the release bars too ([tile-route-7](runs/tile-route-7.rst)),
  and on its exact rebuilds `tile-route-8` and `tile-route-9`
  (`signoff-tile-3`, `signoff-tile-4`). The stage balance is 110.1 ps
  against 120, and every flop clone shadows its original in scan shift.
- **Cluster.** Not signed off. Its whole signoff run on the routed database
  of [cluster-route-11](runs/cluster-route-11.rst) ends SIGNOFF FAIL
  ([signoff-cluster-4](runs/signoff-cluster-4.rst)). These pass: the RTL
  comparison, the crossings (with the result FIFO's request register),
  routing with no marker, LVS, DRC, the static drop (1.977% against
  2.0%), power, the benches and the gate-level runs. These are missed:
  - setup by 154.6 ps at SS in func (3,302 endpoints);
  - hold by 41.3 ps at SS and 47.1 ps at FF, in func and shift;
  - port-register skew, at 76.4 ps against 46.9;
  - slew, on 80 pins at SS, and clock slew at 82.2 ps against 60 on 7 pins;
  - `record`, since `runs/signoff.csv` still holds the figures of the run
    before (`signoff-cluster-3`).

  Hold buffers are now the kit's delay cell HB4xp67. With BUFx2 the
  global-route step had left 3,297 of them in one square at the west end
  of the middle channel, where the router did not converge
  ([cluster-route-10](runs/cluster-route-10.rst)); with HB4xp67 it left 748
  there and the route reached no marker after 14 passes
  ([cluster-grt-11](runs/cluster-grt-11.rst), [cluster-route-11](runs/cluster-route-11.rst)).
  The setup and hold misses follow from the register tree: its level-4
  nets are sized on the tree step's M7 estimate, and on the global route
  some leaves arrive up to 180 ps late behind them. The ECO, which places
  clock repeaters and repairs slew, setup and hold on the routed
  parasitics, is not yet part of `make edv_cluster-all`. On a copy of the
  routed database its repair took setup from -154.6 to -14.7 ps and hold
  to -1.9 ps before its route, but that route still had 1,470 markers after
  two passes and was stopped ([cluster-eco-1](runs/cluster-eco-1.rst)).
  Every open item is in [signoff/pending](signoff/pending) with its figure.

The RTL is frozen but for one change, the result FIFO's request register, made after [signoff-cluster-3](runs/signoff-cluster-3.rst) and built in [cluster-route-11](runs/cluster-route-11.rst). The tile's outline is 92.880 x 92.880 um (8,626.7 um2, from
58% utilization) and the cluster's 913.680 x 211.680 um (193,407.8 um2).

| target | limit | measured | run |
|---|---|---|---|
| throughput, `cells_per_tile_cycle` | 8,192 cells a cycle for 16 tiles (512 a tile) | 513.6 a tile, 6,676.5 for 13 tiles | bench `test=workload` |
| tile setup at SS (0.63 V, 100 C) | no miss at 1,066 MHz | +52.5 ps, extracted | [tile-route-7](runs/tile-route-7.rst) |
| tile hold at SS and FF | no miss | +4.7 ps at FF, +23.2 ps at SS, the same in shift | [tile-route-7](runs/tile-route-7.rst) |
| tile slew | 0.32 ns | 0.3132 ns, 0 pins over | [tile-route-7](runs/tile-route-7.rst) |
| cluster slew | 0.32 ns; clock pins 60 ps | 80 pins over at SS, worst 0.407 ns; clock slew 82.2 ps at TT on 7 pins (open) | [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| cluster setup at SS | no miss | -154.6 ps in func on the routed database (3,302 endpoints); shift +564.7 ps | [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| cluster hold at SS and FF | no miss | -41.3 ps at SS and -47.1 ps at FF on the routed database, in func and shift | [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| uncertainty, budgets | setup 28 / 38 ps, hold 8 ps; job inputs 375 ps, results 560 ps | in the SDC of each mode, checked by signoff `sdc` | [signoff-tile-4](runs/tile-route-9.rst), [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| port-register skew | 5% of the period, 46.9 ps | tile 30.5 ps; cluster 76.4 ps at SS, 310 of 521 registers over (open) | [tile-route-7](runs/tile-route-7.rst), [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| stage balance | within 120 ps | 110.1 ps | `make stage-balance` on [tile-route-7](runs/tile-route-7.rst) |
| pass latency | at most 8 cycles, identical in every instance | 8, RTL assertions in every bench run | bench |
| fanout of a tile flop | at most 24 loads, equivalence holds | 24; equivalence passes | `make fanout`, [tile-route-7](runs/tile-route-7.rst) |
| scan | full scan, chains of at most 400 flops, shift at 100 MHz | tile 19 chains of 391 to 392 with 403 clones shadowing; cluster 272 chains of 293 to 392; shift passes on both final netlists | `make scan-shift`, `make floorplan-final` on [tile-route-9](runs/tile-route-9.rst) and [cluster-route-11](runs/signoff-cluster-4.rst) |
| tile utilization | 58% | 57.9% at the floorplan (68.0% routed) | [tile-route-7](runs/tile-route-7.rst) |
| die area | frozen outline: tile 8,627 um2, cluster 193,408 um2 | 8,626.7 and 193,407.8 um2 | signoff `goals` |
| placed cells | about 432,000 in all | 13 x 33,103 (tile-route-9) + 49,572 (cluster-route-11) = 479,911 | signoff `placement` |
| plain channels between tiles | at most 12 um | 8.64 um | [cluster-place-4](runs/cluster-place-4.rst) |
| SLVT share | at most 25% at each level | tile 10.3%, cluster 8.7% | `make floorplan-final` on [tile-route-9](runs/tile-route-9.rst) and [cluster-route-11](runs/signoff-cluster-4.rst) |
| static IR drop | 3% a rail, 1.0% tile and 2.0% cluster | tile 0.70%; cluster 1.977% | [tile-route-7](runs/tile-route-7.rst), [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| power | SRAMs at 3 mW each | tile 19.6 mW; cluster 328.3 mW with the tiles and SRAMs, 303.6 mW of it in them (workload activity, TT) | [tile-route-7](runs/tile-route-7.rst), [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| DRC | no violation | tile 0; cluster 0 in the judged rules on 405 of 2,024 windows, router 0 markers | [tile-route-7](runs/tile-route-7.rst), [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| LVS | no class beyond a stock block's | tile pass; cluster pass | [tile-route-7](runs/tile-route-7.rst), [signoff-cluster-4](runs/signoff-cluster-4.rst) |
| antennas | no violation | the kit has no antenna rules (N/A) | signoff `antenna` |
| global route overflow | none | tile 0; cluster 0 | [tile-route-9](runs/tile-route-9.rst), [cluster-grt-13](runs/cluster-route-11.rst) |
| flat timing | as each level alone | every tile instance searched; inside-tile hold 0.0 ps worse flat, within the 12 ps margin; fails where the cluster fails (setup -155.7 ps, hold -58.8 ps at SS, -47.1 ps at FF) | `make flat-timing` on [tile-route-9](runs/tile-route-9.rst) and [cluster-route-11](runs/signoff-cluster-4.rst) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

## Release 1.0

Release 1.0 rests on the signoff runs made at commit `2b44709`. This
section and the records of those runs were written after them. The design
is not signed off: the tile is, and the cluster is not.

- The tile's whole signoff run with the release bars ends SIGNOFF PASS on
  `tile-route-7` ([tile-route-7](runs/tile-route-7.rst)).
- The cluster's whole signoff run on `cluster-route-9` ends SIGNOFF FAIL
  ([signoff-cluster-3](runs/signoff-cluster-3.rst)), so no release run was
  made at that level. Its misses are listed under Status and in
  [signoff/pending](signoff/pending), each with its figure and cause.
- `make handoff` writes both levels' views from these databases to
  `build/handoff`, with a manifest of each file and its source.
- Since then the cluster was built again on the changed RTL and its whole
  signoff run on `cluster-route-11` ends SIGNOFF FAIL with smaller misses
  ([signoff-cluster-4](runs/signoff-cluster-4.rst)); no release run was
  made on it either.
- `make signoff` has not been run from a clean checkout for this release.
  Each level's figures come from the runs named above, on databases that
  the flow built stage by stage.

## Scripts outside the flow

These scripts stay in the tree but are not part of `make all`, `make signoff`
or CI. Each names the commit at which it last ran and its record. They still
run on the current layout, and none is needed by it.

| script | what it does | last run |
|---|---|---|
| `make edv_cluster-eco` (`flow/common/eco.tcl`, `flow/edv_cluster/clock_repeaters.tcl`) | clock repeaters, slew, setup and hold repair on the routed cluster, then its route | commit `6bb0679`, [cluster-eco-1](runs/cluster-eco-1.rst), stopped in its route |
| `make edv_tile-eco` | slew and hold repair on the routed tile | on tile-route-6, recorded at commit `e812dd5`, [tile-eco-4](runs/tile-eco-4.rst), not used |
| `flow/edv_cluster/route_fix.tcl` | routes again the nets of the router's last markers | commit `d86b5f1`, [cluster-route-9](runs/cluster-route-9.rst) |
| `flow/edv_cluster/hold_branches.tcl` | moves hold delay from a D pin to the hold path's own gate input | commit `48e72b4`, [cluster-grt-5](runs/cluster-grt-5.rst) |
| `flow/edv_cluster/repeater_trial.tcl` | clock repeaters on the global-route step's database, not written | commit `c1eb515`, [cluster-rep-1](runs/cluster-rep-1.rst) |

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
