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

Both levels are routed and streamed to GDS, and each has had a whole
`signoff run` on its final database. **The tile is signed off**: SIGNOFF PASS
on `tile-route-5`, routed clean on M2 to M5 (runs/signoff-tile-2.rst). The
cluster is routed in one pass of the detailed router, so it is dirty: 26,141
markers (runs/cluster-route-5.rst); in the earlier route of the same
placement, most lay among the centre's cells between the SRAMs
(runs/cluster-route-4.rst). Every check of its whole run has reported
(runs/signoff-cluster-2.rst), which ended SIGNOFF FAIL on the RTL comparison
and on a pending row left over from before: structure, equivalence, the
gate-level benches, power and mutants pass, and the level check passes in a
run of its own once the tile's run had finished, now that the
scan reordering keeps buffers that also drive logic; slack, electrical,
clocks, IR drop, routing, LVS, the GDS rule check and the RTL comparison
(registers that synthesis leaves unnamed have no partner) are open, each with
its figure in [signoff/pending](signoff/pending). **The cluster is not signed
off**, so neither is the design. The runs behind every figure are in
[runs/](runs/README.rst).

The RTL is frozen. The tile's outline is 92.880 x 92.880 um (8,626.7 um2, from
58% utilization) and the cluster's 913.680 x 211.680 um (193,407.8 um2); a
later RTL change needs a reason from a report, a review or a failing test.

| target | figure | measured | run |
|---|---|---|---|
| throughput, `cells_per_tile_cycle` | at least 486 | 513.6 | bench `test=workload`, [cluster-gather](runs/cluster-gather.rst) |
| tile setup at SS | WNS no worse than -47 ps | +48.8 ps (signoff, extracted) | [signoff-tile-2](runs/signoff-tile-2.rst) |
| tile hold at FF | no miss | +4.9 ps in func; shift hold +30.6 ps at SS | [signoff-tile-2](runs/signoff-tile-2.rst) |
| cluster setup at SS | WNS no worse than -47 ps | -192.2 ps in func on the one-pass route, -5.71 ns on `scan_en` in shift (open) | [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| cluster hold at FF | no miss | -183.1 ps on 2,196 endpoints, from `scan_in[247]` into a gather chain (open); -96.4 ps after the tree | [signoff-cluster-2](runs/signoff-cluster-2.rst), [cluster-cts-4](runs/cluster-cts-4.rst) |
| global route overflow | none | tile 0; cluster 87 edges on M7 in the tiles' strap rows (open) | [tile-route-5](runs/tile-route-5.rst), [cluster-route-5](runs/cluster-route-5.rst) |
| tile detailed route | no violation | 0 after 8 passes | [tile-route-5](runs/tile-route-5.rst) |
| cluster detailed route | no violation | 26,141 markers after one pass (open) | [cluster-route-5](runs/cluster-route-5.rst) |
| stage balance | within 120 ps | 166.3 ps on the routed tile (open; 130.7 ps before the 12 ps hold margin) | `make stage-balance` on [tile-route-5](runs/tile-route-5.rst) |
| fanout of a tile flop | at most 24 loads | 24 on the routed tile (1,538 before cloning) | `make fanout` on [tile-route-5](runs/tile-route-5.rst) |
| tile utilization | 58% | 57.9% at the floorplan | [tile-cts-2](runs/tile-cts-2.rst) |
| plain channels between tiles | at most 12 um | 8.64 um (the middle channel is a 23.76 um logic channel) | [cluster-place-4](runs/cluster-place-4.rst) |
| tile M6 under straps | at most 15% of tracks | 7.7% | [tile-cts-2](runs/tile-cts-2.rst) |
| SLVT share | at most 25% of cells | tile 10.2%, cluster 8.0% (final databases) | `make floorplan-final` on [tile-route-5](runs/tile-route-5.rst), [cluster-route-5](runs/cluster-route-5.rst) |
| scan chains | at most 400 flops | tile 19 of 392, cluster 24 of 341 and 1 of 293 | [tile-cts-2](runs/tile-cts-2.rst) |
| scan shift through every chain | no wrong or missing bit | pass: tile 19 chains (2,438 bits), cluster 272 chains (36,118 bits), both on final netlists | `make scan-shift` on [tile-route-5](runs/tile-route-5.rst), [cluster-route-5](runs/cluster-route-5.rst) |
| four-state reset simulation | no unknown control output | pass at both levels (synthesized netlists) | [signoff-cts](runs/signoff-cts.rst) |
| flat timing across the levels | as each level | routed levels: setup -192.2 ps and hold -205.6 ps at SS as the cluster alone; into the tiles setup -111.7 ps flat against -90.5 ps from the views; inside the tiles hold -0.06 ps at FF flat against +4.9 ps alone (open; search capped) | `make flat-timing`, [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| equivalence with flop clones | holds | passes at both levels on the routed netlists | [signoff-tile-2](runs/signoff-tile-2.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
| gate-level simulation | every bench run | passes at both levels on the final netlists | [signoff-tile-2](runs/signoff-tile-2.rst), [signoff-cluster-2](runs/signoff-cluster-2.rst) |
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
make edv_tile-eco          # slew and hold ECO on the routed tile (its route stopped, runs/tile-eco-2.rst; tile-route-5 needs none)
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
