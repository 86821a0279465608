cluster-grt-4: clock arrivals on the global route against the tree step's estimate
====================================================================================

An analysis session (``estimate_parasitics`` twice in one session, 4
threads) on ``cluster-route-7``'s global route without repair
(``build/edv_cluster_r``, ``5_1_grt.odb``), with the tile and SRAM clock
branches rebuilt from the database by ``tc_branches_from_db``
(``flow/edv_cluster/tile_clocks.tcl``) and each macro's clock pin printed
against its wanted arrival (``tc_report_branches``): the mean arrival of
the registers that feed it or take its outputs, less the tile's own
insertion from its views (an SRAM: less its 40 ps lead).

The same database, read first with the tree step's placement estimate
(clock wires on M7) and then with the global route's parasitics:

.. code-block:: text

   branch  macro          chain   FF off, placement   FF off, global route
   7       gen_tile[3]       25        +14.5               -76.2
   9       gen_tile[5]       20        +13.2               -75.8
   6       gen_tile[2]       21         +7.4               -70.8
   10      gen_tile[6]       21         +7.4               -65.6
   8       gen_tile[4]       15         +1.1               -60.1
   1       gen_tile[0]       14         -3.9               -55.0
   5       gen_tile[1]       19        +13.2               -54.2
   13      gen_tile[9]        3        +18.0               +63.9
   4       gen_tile[12]       1         +4.5               +54.5
   s8      ref buffer bank 3  14       +101.0              +104.9
   s1      ckpt store mv      0        +61.6               +69.4

(negative: the macro's clock comes early.) Worst slack on placement parasitics: setup -4.38 ps, hold +9.28
ps; on the global route: setup -186.27 ps, hold -125.82 ps at
``gen_side[0].u_gather_chain.place_item[506]/D``, a path from
``gen_tile[3].u_tile/gather_data[104]`` launched at 309.2 ps and captured
at 751.0 ps.

On the global route the partner registers' mean arrival at FF rose by
about 100 ps (``gen_tile[3]``'s wanted arrival from 281.4 to 385.4 ps),
while the tiles behind long delay chains rose by 13 to 60 ps: the tree
step's M7 estimate reads the register tree faster than the router builds
it. The tiles on long chains are then early against their gather
registers, and the tile-to-gather hold misses of ``cluster-grt-3`` follow.

What it decided: set the tile and SRAM chains again after the global route,
on its parasitics, before any repair (``flow/edv_cluster/grt_repair.tcl``,
``cluster-grt-5``).
