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

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and packets in [doc/interface.rst](doc/interface.rst), integration notes
in [doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, bench, constraints and flow are in place for both levels, and both
are placed at full size with setup met at SS before the clock tree. The
cluster's global route still overflows over the west tiles. Neither
level has a clock tree, routing, GDS or a whole signoff run yet, so the design
is **not signed off**. Open items stand in
[signoff/pending](signoff/pending).

| target | figure | measured | run |
|---|---|---|---|
| throughput, `cells_per_tile_cycle` | at least 486 | 511.6 | bench `test=workload` |
| tile setup at SS (placed, ideal clocks) | WNS no worse than -47 ps | +137.1 ps | [synth-13](runs/synth-13.rst) |
| cluster setup at SS (placed, ideal clocks) | WNS no worse than -47 ps | +20.6 ps; global route overflow 27,451 edges (open) | [cluster-place-3](runs/cluster-place-3.rst) |
| tile utilization | 58% | 58% at the floorplan, 57.0% placed | [tile-place-2](runs/tile-place-2.rst) |
| channels between tiles | at most 12 um | 11.88 um | [cluster-place-3](runs/cluster-place-3.rst) |
| tile M6 under straps | at most 15% of tracks | 7.7% | [tile-place-2](runs/tile-place-2.rst) |
| SLVT share, tile | at most 25% of cells | 11.4% (placed) | [synth-13](runs/synth-13.rst) |
| stage balance | within 120 ps | 170 ps (placed, ideal clocks) | [tile-place-2](runs/tile-place-2.rst) |
| scan chains | at most 400 flops | 390 a tile chain (19 chains), not stitched | [tile-place-2](runs/tile-place-2.rst) |
| pass latency | 8 cycles in every instance | RTL assertions pass in all bench runs | bench |
| cells | 432,000 planned | 420,762 (13 x 29,781 + 33,609) | [synth-13](runs/synth-13.rst) |

## Tools

The project needs, on the machine: the `signoff` command (the project's
sign-off, read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5 and Python 3.
Nothing else is installed by the project.

## Use

```
make cases                 # regenerate tests/cases from the reference model
make sim                   # every bench run in Verilator
make edv_tile-place        # tile: synthesis, floorplan, placement (and -synth, -floorplan, -abstract)
make edv_cluster-place     # cluster, on the tile's abstract
make check-floorplan       # floorplan and scan targets of the placed tile
```

Build results go to `build/`.

## Test command

```
make ci
```

It runs `signoff lock`; `signoff run --only lock,design,bench,mutants` at both
levels; the tile flow through placement; `signoff run --early` on the tile's
placed database and the cluster's synthesized netlist; and
`scripts/check_floorplan.py` on the placed tile, once on the real database and
once on a corrupted copy that must fail.
