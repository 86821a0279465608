cluster-grt-5: clock chains set again and timing repaired after the global route
===================================================================================

``do-5_1_grt`` with ``POST_GLOBAL_ROUTE_TCL = flow/edv_cluster/grt_repair.tcl``
(8 threads), on ``cluster-route-7``'s tree-step database in
``build/edv_cluster_r``; 34 minutes. Global routing itself repeated
``cluster-route-7``: no overflow, 1,374,296 um on 57,380 nets. Three earlier
starts of the same step stopped and are not counted as runs:
``tune_tile_clocks`` had begun every chain at length 0 and cut the existing
chains (fixed: it starts from each chain's length), the resizer stopped
twice with EST-0104 after the database edits of the chain step (fixed: a
placement estimate clears its marks before the global route's parasitics
are read again, ``grt_estimate``), and the hold repair on the global
route's parasitics took about 4 s an iteration (70 iterations in 5
minutes, from -225.1 ps on 2,572 endpoints) and was stopped.

Steps and figures, from the step's log:

.. code-block:: text

   before the chains are set again       setup -186.27 ps   hold -125.82 ps
   chains by arrival (5 rounds)          223 chain buffers in all
   SRAM chains by setup slack            +55 buffers (ref buffer banks 0-3)
   port registers                        329, 49 outside 35 ps, 37 moved
   after the chains                      setup -165.89 ps   hold -225.07 ps
   slew repair                           112 violations, 106 buffers, 12 resizes
   setup repair                          1,117 endpoints, -165.9 to -7.29 ps
   hold, placement estimate, fitted
   clock wires (calls 1-3)               -184.59, -123.33, -32.44, +10.00 ps
   after the repair, global route        setup -221.53 ps   hold -78.55 ps
   route guides                          every net with two or more pins

After the chains, the tiles' clock pins sit within 10 ps of their wanted
arrival at FF but for ``gen_tile[9]`` (+31.8 ps, no chain left),
``gen_tile[12]`` (+63.1 ps) and the SRAMs that the setup step moves on
purpose (``u_ref_buffer`` bank 3 +181.5 ps). The chains oscillated between
rounds (``gen_tile[12]``: 14 buffers +66 ps late, 7 buffers +54 ps, 2
buffers +63 ps), since the tiles that share a trunk tap load it more when
their chains shrink to none. At SS the tiles on long chains are 44 to 85
ps later than wanted: a chain of BUFx2 slows more from FF to SS than the
register tree does.

The worst paths on the global route after the repair
(``build/analysis`` session on the step's database):

- setup -221.53 ps at SS: ``core_reset`` through the reset fan-out to an
  AO32 gate and then 12 hold buffers into
  ``gen_side[0].u_gather_chain.place_item[436]/D``. The hold repair put its
  buffers on the gather register's D pin, which also ends this path, to
  delay the tile's ``gather_data`` that enters the same AO32; on the
  placement estimate this path had room, on the global route it has not.
  TNS -49,963 ps.
- hold -78.55 ps at SS: ``scan_in[24]`` into ``gen_tile[1].u_tile/scan_in[5]``
  (the tile's hold time there is 233.1 ps).

A trial of ``flow/edv_cluster/hold_branches.tcl`` in an analysis session on
the step's database (placement estimate with the fitted clock-wire RC,
2 threads, 3 minutes; nothing written): the estimate read setup -80.61 ps
and hold -24.89 ps before, where the global route reads -221.53 and
-78.55 ps, so the placement estimate of the data wires is far from the
global route here too. ``move_hold_to_branches -20 10 BUFx2 10 20 3``
found 68 endpoints with setup under -20 ps behind hold chains, took out
their 749 hold buffers, and put 1,367 buffers on 68 gate inputs, 55 of
them still short of hold after three rounds at 20 buffers each. Setup then
read -79.67 ps at ``gen_tile[9].u_tile/cfg_checkpoint[1]`` (TNS -1,764.46
ps), no longer at a gather register. The tiles' ``gather_data`` arrive
about 200 ps before their gather registers' clock at FF: the tile's wanted
arrival, the mean of all its partner registers, sits far ahead of the
gather registers that take its outputs. The step is not part of the flow.

Each tile's worst slack on the step's database with global-route
parasitics (analysis session, ``find_timing_paths`` to the tile's inputs
and from its outputs), in ps:

.. code-block:: text

   tile   in setup  in hold  out setup  out hold
   0        143.3     61.0     141.9       6.4
   1        147.8    -78.6     -74.7      46.3
   2        151.5      0.6     -70.9       3.1
   3          4.4    -18.3    -194.6      25.3
   4        138.4     24.5     121.4       8.9
   5        152.5    -48.2     -48.4      14.3
   6        179.5      3.3     -64.5      -0.8
   7         61.7     46.9     -90.7     -34.3
   8         21.1     71.2    -110.1      28.3
   9         23.4     33.4     -11.5      30.0
   10        57.7     62.6     -42.3     -38.5
   11        22.9     68.1    -104.6      31.3
   12        63.7      5.3     -63.3      43.3

The outputs' setup misses are the gather paths behind the hold buffers:
once the gather registers' hold has its buffers, the same paths lack setup
at SS, where the tiles' BUFx2 chains also bring their clocks late. The
window between the tile's launch and the gather register's capture has to
come from the clocks, not from buffers.

What it decided: the chain step holds at FF on the global route, and the
fitted clock-wire RC lets the hold repair run in minutes. Open: hold delay
that goes on the tile-output branch and not on the shared D pin, chains
whose delay follows the register tree from FF to SS, and the same fitted
clock-wire RC in the tree step, so that its chains start nearer. The
detailed route of this database is ``cluster-route-8``.
