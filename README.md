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

STATUS_TEXT

The RTL is frozen. The tile's outline is 92.880 x 92.880 um (8,626.7 um2, from
58% utilization) and the cluster's 913.680 x 211.680 um (193,407.8 um2).

TARGETS_TABLE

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
