tile-route-10: the tile rebuilt for the mended cluster
======================================================

The build folder was empty, so the tile was built again with ``make
edv_tile-all`` at 6 threads on the scripts of commit ``c375978``. The tile's
RTL and flow are those of ``tile-route-9``; only its timing views changed.
Synthesis to placement took 5 minutes, the tree step 3, global routing 5
and detailed routing 56. The layout repeats ``tile-route-9``: 375,556 vias,
0 router markers after the last pass.

Timing views with scan_en
-------------------------

``make edv_tile-abstract`` now writes the views without the functional
SDC's case analysis on ``scan_en``, because ``write_timing_model`` gives a
pin held by case analysis no arc. Before, the cluster's ``shift`` mode had
no setup or hold check from the ``scan_en`` port to any tile pin. The views
now carry these arcs (ps):

======  ========  ========  ==================================
corner  hold      setup     from
======  ========  ========  ==================================
SS      +227.0    2,806.8   ``edv_tile_slow.lib``, rise
FF      +153.6    1,379.8   ``edv_tile_fast.lib``, rise
======  ========  ========  ==================================

On the tile's placement, where the views were first compared, every other
pin kept its arcs, except the ``scan_in`` pins, whose SI arcs moved by 1 to
2 ps because the scan flops' SI checks depend on SE. A view written with
the case analysis kept fails the script's check for the ``scan_en`` arcs.

signoff-tile-5
--------------

``signoff run signoff/edv_tile.toml -j 4 --record --out
build/signoff/edv_tile`` took 19 minutes. The tile's power follows the
cluster bench's workload, which changed with the mended RTL (514.7 cells a
tile a cycle against 513.6).

.. code-block:: text

   figures: bench_cells_per_cycle=6691 bench_cells_per_tile_cycle=514.7 bench_cycles=6279 synth_cells=29186
            die_area_um2=8626.7 core_area_um2=8269.3 cell_area_um2=5590.6 wire_length_um=2.1691e+05
            power_mw=20.144 period_ns=0.938 setup_slack_ns=0.052528 hold_slack_ns=0.004733
            timed_endpoints=39920 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS edv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
