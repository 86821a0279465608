signoff-cluster-2: the cluster's whole signoff run on the mended scan chains
============================================================================

``signoff run signoff/edv_cluster.toml -j 10 --record`` on ``6_final.odb``
and ``6_final.gds`` of ``cluster-route-5`` (one router pass, 26,141
markers), with the tile's views and GDS of ``tile-route-5``, whose own whole
run passes (``signoff-tile-2``). Two earlier starts were stopped. The first
ran on the GDS and views of ``tile-route-4``, before ``tile-route-5`` was
finished, and was stopped because structure, equivalence, the gate-level
benches and power passed with their ``signoff/pending`` rows still in place,
which the run reports as failures; its figures differ from this run's only
where the tile's views enter (2,616 setup endpoints and 467 slew pins at SS
against 2,619 and 469). The second ran on the inputs of this run and was
stopped, with the tile's run, because both had been started in one process
group; the checks that it reached gave this run's figures.

The run ended after 107 minutes:

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 20 passed; failed: rtl, record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Three items of that verdict come from the pending list as it stood at the
run's start, which the run reads then:

- ``rtl`` fails with no pending row, because its row had been removed in the
  expectation that the mended reordering cleared it, as it did for
  structure and equivalence. It did not (below), and the row is back.
- ``record`` fails on its own pending row: with ``--record`` the run writes
  its figures (16 of them, now in ``runs/signoff.csv``) and has nothing to
  compare, so nothing failed under the row, which is now removed.
- ``levels`` is open on its old row, since the tile's own run
  (``signoff-tile-2``) was still running when this one started. Once it had
  passed, ``signoff run signoff/edv_cluster.toml --only levels --out
  build/signoff/cluster_levels`` gave ``PASS  levels  1 of 1 items passed``,
  and the row is removed.


What passes now
---------------

The mended reordering (``cluster-cts-4``) keeps every pin driven, and the
checks that ``signoff-cluster-1`` failed behind ``wire19353/A`` pass:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  gatesim      22 of 22 items passed, 515 s
   PASS  power        4 of 4 items passed, 891 s

The RTL comparison does not pass:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 6437 s
           fail registers: 704 of 8491 registers' next states differ from the RTL: u_dispatcher.group_size[2], u_dispatcher.held_segment[0], gen_quadrant[0].u_feeder.stage_checkpoint[11], ...
           fail macros: 124 of 3626 macro inputs differ from the RTL: gen_tile[9].u_tile/cfg_checkpoint[5], ...
           note: 286 registers of the RTL have no partner: u_ckpt_store.queue_count[1][2], u_ckpt_store.queue_count[1][1], u_ckpt_store.queue_count[1][0], gen_side[1].u_request_chain.second_north[2], ...
           note: 69 registers of the final netlist have no partner: _54777_, _54778_, _54779_, _54780_, _54781_ and 64 more

Its list of points holds 2 registers that differ, 702 registers and 124
tile inputs that it could not match, and 355 registers found on one side
only. The final netlist equals the synthesized one (equiv passes) and the
gate-level benches pass, so the miss lies between the RTL's register names
and synthesis's: registers that synthesis left unnamed or merged have no
partner, and what they feed cannot be matched. Which synthesis step drops
those names has not been found; the two registers that differ may follow
from their unmatched inputs, which has not been checked.

What stays open
---------------

.. code-block:: text

   OPEN  slack        32 of 42 items passed, 492 s
           fail setup/func/SS: -0.19218 ns (at least 0), u_dispatcher.mask_tile[2]$_SDFFE_PP0P_/QN to u_ref_buffer.free_map[131]$_SDFFE_PP1P_/D; 2619 of 20381 endpoints miss, by 125.9 ns in all
           fail hold/func/FF: -0.18306 ns (at least 0), scan_in[247] to gen_side[0].u_gather_chain.place_item[405]$_DFF_P_/SI; 2196 of 20653 endpoints miss, by 127 ns in all
           fail hold/func/SS: -0.20562 ns (at least 0), scan_in[247] to gen_side[0].u_gather_chain.place_item[405]$_DFF_P_/SI; 1493 of 20653 endpoints miss, by 72.86 ns in all
           fail setup/shift/SS: -5.7067 ns (at least 0), scan_en to gen_side[1].u_gather_chain.place_item[392]$_DFF_P_/SE; 8608 of 29261 endpoints miss, by 3.545e+04 ns in all
           fail hold/shift/FF: -0.18306 ns (at least 0), scan_in[247] to gen_side[0].u_gather_chain.place_item[405]$_DFF_P_/SI; 2330 of 29261 endpoints miss, by 139.2 ns in all
   OPEN  electrical   6 of 13 items passed, 484 s
           fail slew/func/SS: 469 pins over; worst _40385_/B1 0.702 ns (at most 0.32), _40423_/B1 0.7019 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   OPEN  clocks       11 of 16 items passed, 2599 s
           fail port_skew/func/SS/clk: 0.10687 ns (at most 0.0469), u_parser.entry_count[0]$_SDFF_PP0_/CLK at 1.145, mean 1.038; 391 of 521 port registers over
           fail slew/func/TT: 169.51 ps (at most 60), u_ref_buffer.word_slot[8]$_SDFF_PP0_/CLK; 21 of 8481 pins over
   OPEN  ir           0 of 2 items passed, 1787 s
           fail drop/VDD: 7.5833 % (at most 1.8), 53.1 mV at delaybuf_101_clk (432.594, 148.77)
           fail drop/VSS: 4.7579 % (at most 1.8), 33.3 mV at delaybuf_103_clk (437.238, 148.5)
   OPEN  lvs          6 of 7 items passed, 2015 s
           fail shorts: 1196 shorts: VDD to VSS to _00173_ to _00392_, res_tdata[101] to res_tdata[99], net16786 to net18150 to scan_out[252], net16035 to net18822 to scan_out[254], net16805 to scan_out[255] and 1191 more
   OPEN  routing      4 of 41 items passed, 3097 s
           fail rules/Lef58EolKeepOut/M2: 6519 in .../routing/violations.txt: _00006_ and _15190_ at 462.186 128.052 um, ...
           fail rules/Cut_Short/V2: 108 in .../routing/violations.txt: _00173_ and net17371 at 473.985 139.743 um, ...
   OPEN  drc          3 of 22 items passed, 5994 s
           fail rule/M4.AUX.3: 374 of 'M4 may not bend' at (503.50, 48.86) in edv_cluster, ...
           fail rule/M4.S.1: 344 of 'Min. vertical spacing between M4 : 24nm' at (498.16, 49.44) in edv_cluster, ...
           fail rule/M4.S.2: 268 of 'Min. horizontal spacing between M4 : 40nm' at (538.62, 92.80) in edv_cluster, ...
           note: the deck ran on 405 of the die's 2024 windows; --seed draws others
           note: 257448 markers lie in 19 rules that stock blocks break too, and are not judged

The rule check reported for the first time at this level: 1,354 markers in
19 rules (M2 to M7 spacing and bends, V3 to V6 cuts) on a fifth of the die,
the cost of a route that stops after one pass. It took most of the run's
107 minutes, with ten windows at a time.

Setup in func misses by 192 ps at SS on a path into the reference buffer's
free map, against +0.56 ps on placement parasitics after the tree: the wires
of a dirty one-pass route, with no repair after it. The worst hold is now
the port path from ``scan_in[247]`` to the first flop of a gather chain,
183 ps at FF; the scan enable reaches logic without a port buffer
(``port_buffers``), and its unbuffered net to the gather chains' 8,608 SE
pins is the shift mode's 5.7 ns setup miss. The static IR drop of 7.6% on
VDD is the first figure from the workload's activity at this level (the
workload failed in ``signoff-cluster-1``); its worst points are clock delay
buffers near x = 433 um, y = 149 um. LVS's 1,196 shorts, VDD to VSS among
them, follow the router's markers. The routing check's list holds 16,826
rule violations (8,395 end-of-line keep-outs, 3,951 shorts, 2,089 metal
spacing, 1,569 end-of-line spacing, 676 cut spacing, 122 cut shorts, 24
corner spacing), against 16,100 in ``signoff-cluster-1``.

Every check has now reported at this level. Structure, equivalence, gate-level
benches, power, mutants, coverage, crossings, grid, parasitics, corners,
macros, constraints and the level check (in its own run) pass; slack,
electrical, clocks, IR drop, routing, LVS, the GDS rule check and the RTL
comparison are open, each with its row in ``signoff/pending``.

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and SPEFs, every tile
instance, beside this run (its own bad input, one tile left without its SPEF,
failed as it must):

=====================================  ===============  ===============
figure                                 each level       flat
=====================================  ===============  ===============
setup at SS, worst / endpoints         -192.2 / 2,619   -192.2 / 2,874
hold at SS, worst / endpoints          -205.6 / 1,493   -205.6 / 1,585
hold at FF, worst / endpoints          -183.1 / 2,196   -183.1 / 2,214
setup at SS into a tile                -90.5 (views)    -111.7
hold at SS out of a tile               -102.4 (views)   -127.1
setup at SS inside a tile              +48.8 (alone)    +48.8
hold at SS inside a tile               +30.6 (alone)    +26.2
hold at FF inside a tile               +4.9 (alone)     -0.06
=====================================  ===============  ===============

The worst paths are the cluster's own, the same as signoff's. Hold inside
the tiles reads 5.0 ps worse at FF in flat timing than in the tile alone
(``gen_tile[3]``), against 12.0 ps on the clock-tree cluster
(``flat-tile-routed``); the 12 ps margin now in the tile's flow stands on
that earlier figure, and was not changed for this one. The search for hold
inside the tiles stopped at its cap of 200,000 paths, so a tile may be
missed, and flat timing fails on the cluster's own misses in any case.
