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

The tile's figures come from [tile-route-10](runs/tile-route-10.rst), built
on the scripts of commit `ea88e79` and signed at commit `9f4b333`
(`signoff-tile-5`). The cluster was built on its views as
[cluster-route-12](runs/cluster-route-12.rst) and then repaired by the three
ECO rounds of `make edv_cluster-all`, `cluster-eco-2` and `cluster-eco-3`
([cluster-eco-2](runs/cluster-eco-2.rst)) and `cluster-eco-4`
([cluster-eco-4](runs/cluster-eco-4.rst)), and signed at commit `c94175c`
([signoff-cluster-7](runs/signoff-cluster-7.rst)). Each figure below names
the run that made it. The tile is signed off and the cluster is not.

- **Tile.** Signed off: the whole signoff run ends SIGNOFF PASS on
  tile-route-10, as it did on tile-route-7 with the release bars
  ([tile-route-7](runs/tile-route-7.rst)). The stage balance is 110.1 ps
  against 120, and every flop clone shadows its original in scan shift. The
  tile's timing views carry `scan_en`'s setup and hold arcs, so the
  cluster's `shift` mode times `scan_en` into every tile.
- **Cluster.** Not signed off. Its whole signoff run after the ECO ends
  SIGNOFF OPEN ([signoff-cluster-7](runs/signoff-cluster-7.rst)). These
  pass: the RTL comparison, the crossings, routing with no marker, LVS,
  DRC, power, load, the static drop (VDD 1.12%, VSS 0.93% against 2.0%),
  hold at SS and TT, clock slew (59.0 ps at TT against 60), the benches,
  the gate-level runs and the levels check. These are missed:
  - setup by 71.5 ps at SS in func (2,578 endpoints), against 186.0 ps
    before the ECO;
  - hold by 4.4 ps at FF (3 endpoints, the same in func and shift);
  - port-register skew, at 52.8 ps against 46.9 (30 of 521 registers);
  - slew, on 30 pins at SS.

  The ECO rounds repair on the routed parasitics, but the nets that a round
  makes or joins have none while it repairs. The third round removed the
  delay cells that the second round's shift-mode hold repair had put on
  functional paths, and repaired setup by sizing alone. Every open item is
  in [signoff/pending](signoff/pending) with its figure.

The RTL is frozen but for the changes that bench runs gave reasons for, the
last three in [bench-mends](runs/bench-mends.rst): `res_tvalid` falls with
`fabric_rst_n`, a held mask set takes at most eight candidates, and the
result FIFO has 16 entries. They are built in cluster-route-12. The tile's
outline is 92.880 x 92.880 um (8,626.7 um2, from 58% utilization) and the
cluster's 913.680 x 211.680 um (193,407.8 um2).

| target | limit | measured | run |
|---|---|---|---|
| throughput, `cells_per_tile_cycle` | 8,192 cells a cycle for 16 tiles (512 a tile); at least 486 a tile over the steady window | 514.7 a tile, 6,691 for 13 tiles; 509.8 a tile with every result drained | bench `test=workload`, `test=drained` |
| tile setup at SS (0.63 V, 100 C) | no miss at 1,066 MHz | +52.5 ps, extracted | [tile-route-7](runs/tile-route-7.rst), repeated on [tile-route-10](runs/tile-route-10.rst) |
| tile hold at SS and FF | no miss | +4.7 ps at FF, +23.2 ps at SS, the same in shift | [tile-route-7](runs/tile-route-7.rst), repeated on [tile-route-10](runs/tile-route-10.rst) |
| tile slew | 0.32 ns | 0.3132 ns, 0 pins over | [tile-route-7](runs/tile-route-7.rst) |
| cluster slew | 0.32 ns; clock pins 60 ps | 30 pins over at SS, worst 0.592 ns (open); clock slew 59.0 ps at TT, none over | [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| cluster setup at SS | no miss | -71.5 ps in func on the routed database (2,578 endpoints, open); shift passes | [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| cluster hold at SS and FF | no miss | +20.9 ps at SS; -4.4 ps at FF in func and shift (3 endpoints, open) | [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| uncertainty, budgets | setup 28 / 38 ps, hold 8 ps; job inputs 375 ps, results 560 ps | in the SDC of each mode, checked by signoff `sdc` | [signoff-tile-5](runs/tile-route-10.rst), [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| port-register skew | 5% of the period, 46.9 ps | tile 30.5 ps; cluster 52.8 ps at SS, 30 of 521 registers over (open) | [tile-route-7](runs/tile-route-7.rst), [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| stage balance | within 120 ps | 110.1 ps | `make stage-balance` on [tile-route-10](runs/tile-route-10.rst) |
| pass latency | at most 8 cycles, identical in every instance | 8, RTL assertions in every bench run | bench |
| fanout of a tile flop | at most 24 loads, equivalence holds | 24; equivalence passes | `make fanout` on [tile-route-10](runs/tile-route-10.rst), signoff `equiv` |
| scan | full scan, chains of at most 400 flops, shift at 100 MHz | tile 19 chains of 391 to 392 with 403 clones shadowing; cluster 276 chains of 307 to 392; shift passes on both final netlists | `make scan-shift`, `make floorplan-final` on [tile-route-10](runs/tile-route-10.rst) and [cluster-eco-4](runs/signoff-cluster-7.rst) |
| tile utilization | 58% | 57.9% at the floorplan (68.0% routed) | [tile-route-7](runs/tile-route-7.rst) |
| die area | frozen outline: tile 8,627 um2, cluster 193,408 um2 | 8,626.7 and 193,407.8 um2 | signoff `goals` |
| placed cells | about 432,000 in all | 13 x 33,103 (tile-route-10) + 58,485 (cluster-eco-4) = 488,824 | signoff `placement` |
| plain channels between tiles | at most 12 um | 8.64 um | [cluster-place-4](runs/cluster-place-4.rst) |
| SLVT share | at most 25% at each level | tile 10.3%, cluster 10.1% | `make floorplan-final` on [tile-route-10](runs/tile-route-10.rst) and [cluster-eco-4](runs/signoff-cluster-7.rst) |
| static IR drop | 3% a rail, 1.0% tile and 2.0% cluster | tile 0.71%; cluster 1.12% on VDD, 0.93% on VSS | [tile-route-10](runs/tile-route-10.rst), [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| power | SRAMs at 3 mW each | tile 20.1 mW; cluster 336.4 mW with the tiles and SRAMs (workload activity, TT) | [tile-route-10](runs/tile-route-10.rst), [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| DRC | no violation | tile 0; cluster 0 in the judged rules on 405 of 2,024 windows, router 0 markers | [tile-route-10](runs/tile-route-10.rst), [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| LVS | no class beyond a stock block's | tile pass; cluster pass | [tile-route-10](runs/tile-route-10.rst), [signoff-cluster-7](runs/signoff-cluster-7.rst) |
| antennas | no violation | the kit has no antenna rules (N/A) | signoff `antenna` |
| global route overflow | none | tile 0; cluster 0 | [tile-route-10](runs/tile-route-10.rst), [cluster-grt-14](runs/cluster-route-12.rst) |
| flat timing | as each level alone | `func` mode, every tile instance searched; inside-tile hold 0.0 ps worse flat, within the 12 ps margin; fails where the cluster fails (setup -71.5 ps at SS, hold -4.4 ps at FF). `shift` across the tile boundary is timed by signoff through the tile's views | `make flat-timing` on [tile-route-10](runs/tile-route-10.rst) and [cluster-eco-4](runs/signoff-cluster-7.rst) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI |

## Release 1.0

Release 1.0 rests on the signoff runs made at commit `2b44709`. This
section and the records of those runs were written after them. The design
is not signed off: the tile is, and the cluster is not.

- The tile's whole signoff run with the release bars ends SIGNOFF PASS on
  `tile-route-7` ([tile-route-7](runs/tile-route-7.rst)).
- The cluster's whole signoff run on `cluster-route-9` ends SIGNOFF FAIL
  ([signoff-cluster-3](runs/signoff-cluster-3.rst)), so no release run was
  made at that level. Its misses are listed in that record.
- `make handoff` writes both levels' views from these databases to
  `build/handoff`, with a manifest of each file and its source.
- Since then the cluster was built again on the changed RTL and its whole
  signoff run on `cluster-route-11` ends SIGNOFF FAIL with smaller misses
  ([signoff-cluster-4](runs/signoff-cluster-4.rst)); no release run was
  made on it either.
- The RTL was then mended for three faults that bench runs found
  ([bench-mends](runs/bench-mends.rst)) and the cluster laid out again. Its
  whole signoff run on `cluster-route-12` ends SIGNOFF FAIL
  ([signoff-cluster-5](runs/signoff-cluster-5.rst)), with larger setup and
  hold misses, a smaller port skew miss and a static drop 0.03 points over
  its share; no release run was made on it.
- Two ECO rounds, stages of `make edv_cluster-all`, repaired that layout
  on its routed parasitics and added M7 straps over the tile centres. The
  whole signoff run after them ends SIGNOFF FAIL
  ([signoff-cluster-6](runs/signoff-cluster-6.rst)): hold, slew and the
  static drop are much better, and setup, port skew and clock slew worse.
  A third round, now the last stage, ends SIGNOFF OPEN
  ([signoff-cluster-7](runs/signoff-cluster-7.rst)) with setup at -71.5 ps,
  hold at -4.4 ps, port skew at 52.8 ps and 30 slew pins left; no release
  run was made on either.
- `make signoff` has not been run from a clean checkout for this release.
  Each level's figures come from the runs named above, on databases that
  the flow built stage by stage. tile-route-10 and cluster-route-12 were
  built that way from an empty build folder, with the make targets that
  `make signoff` calls, and the ECO rounds ran on cluster-route-12 with
  `make edv_cluster-eco`, `make edv_cluster-eco-2` and
  `make edv_cluster-eco-3`.

## Scripts outside the flow

These scripts stay in the tree but are not part of `make all`, `make signoff`
or CI. Each names the commit at which it last ran and its record. They still
run on the current layout, and none is needed by it.

| script | what it does | last run |
|---|---|---|
| `make edv_tile-eco` | slew and hold repair on the routed tile | on tile-route-6, recorded at commit `e812dd5`, [tile-eco-4](runs/tile-eco-4.rst), not used |
| `flow/edv_cluster/route_fix.tcl` | routes again the nets of the router's last markers | commit `d86b5f1`, [cluster-route-9](runs/cluster-route-9.rst) |
| `flow/edv_cluster/hold_branches.tcl` | moves hold delay from a D pin to the hold path's own gate input | commit `48e72b4`, [cluster-grt-5](runs/cluster-grt-5.rst) |
| `flow/edv_cluster/repeater_trial.tcl` | clock repeaters on the global-route step's database, not written | commit `c1eb515`, [cluster-rep-1](runs/cluster-rep-1.rst) |
| `make edv_cluster-eco-4` | a fourth cluster ECO round, with the port registers moved to leaf nets nearer their clock's mean arrival | on cluster-eco-4 at commit `7cb98fe`, [cluster-eco-5](runs/cluster-eco-5.rst), not used: clock slew and hold worse, port skew not mended |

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
make edv_cluster-all       # cluster on the tile's views: synth to final, then three ECO rounds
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
