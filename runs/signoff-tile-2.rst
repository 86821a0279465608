signoff-tile-2: the tile signed off
===================================

``signoff run signoff/edv_tile.toml -j 5 --record`` on the final database,
GDS and views of ``tile-route-5``, 35.5 minutes beside the cluster's run:

.. code-block:: text

   SIGNOFF PASS edv_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first run of the same database (``-j 4``) was stopped after 14 minutes,
when slack and electrical had passed: their ``signoff/pending`` rows from
``tile-route-4`` had nothing left under them, which the run reports as a
failure, so both rows were removed and the run started again.

==============================  ===================  ===================
figure (signoff)                tile-route-4         tile-route-5
==============================  ===================  ===================
verdict                         OPEN                 PASS
setup at SS, func               +46.8 ps             +48.8 ps
hold at FF, func                -1.5 ps              +4.9 ps
hold at SS, shift               -58.0 ps (55 paths)  +30.6 ps
setup at SS, shift              -                    +2,203.6 ps
pins over the 0.32 ns slew      1,595                0
clock skew / port skew          -                    52.5 / 32.4 ps
clock latency at SS             -                    369.0 ps
cell area                       5,481.4 um2          5,604.4 um2
utilization (signoff)           -                    68.2%
wire length                     206,898 um           211,601 um
power (workload, TT)            19.41 mW             19.57 mW
static IR drop                  -                    0.79% (5.5 mV)
DRC (36 of 100 windows)         0                    0
mutants killed, all / control   -                    93.3% / 85.0%
==============================  ===================  ===================

The hold at FF of +4.9 ps is 7.1 ps under the 12 ps margin that global
routing's repair aimed at, a drift from estimated to extracted wires like the
one that took ``tile-route-4`` to -1.5 ps with a 5 ps margin. Inside the cluster,
where flat timing read the tile's hold 12 ps worse (``flat-tile-routed``),
the tile's own margin does not cover that difference any more; the flat
figure on these databases is in ``signoff-cluster-2``.

The mutant survivors are those listed under ``mutant_survivors`` in
``signoff/pending`` (26, 27 and 93 here). ``runs/signoff.csv`` now holds this
run's figures for the tile.
