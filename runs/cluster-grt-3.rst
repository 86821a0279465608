cluster-grt-3 and cluster-route-7: repair at global route, and the route with the new net names
===============================================================================================

cluster-route-7
---------------

``make edv_cluster-cts`` with the clock nets renamed (``_clk`` suffix,
``tc_check_net_names`` in the tree step) on ``cluster-cts-12``'s placement,
in ``build/edv_cluster_r``, then global and detailed routing with 12
threads. The tree step repeated ``cluster-cts-12``'s figures (SRAM setup
rounds, hold calls -156.3, -122.9, -31.6 and +10.0 ps) and printed ``Net
names: none shares an instance's name``. Global routing ended with no
overflow, and the router's first pass counted 23,132 violations, as in
``cluster-route-6``. In its second pass, 38 minutes in, the machine's
out-of-memory handler killed the router (30.8 GB resident), while a
signoff run, a CI run and ``cluster-grt-3`` were running beside it. The run
was not repeated; the routed database with the new names is still to be
made.

cluster-grt-3
-------------

The flow's global route with its incremental repair
(``SKIP_INCREMENTAL_REPAIR=0`` on the command line, 3 threads), on the
tree-step database of ``cluster-route-7``, in ``build/edv_cluster_g``. The
configuration keeps the repair off; this run judges turning it on.

On global-route parasitics the repair found 112 slew violations (106
buffers in 100 nets, 12 resizes), then 808 setup endpoints from -186.3 ps
(``gen_tile[3].u_tile/free_valid``), which it brought to -6.67 ps with 90
buffers and 236 resizes. Hold then read 2,151 endpoints, worst -125.8 ps,
against +10.0 ps on placement parasitics at the tree step: the routed
clock wires are not those that the tree step estimated on M7. The hold
repair stalled at once:

.. code-block:: text

          0 |       0 |       0 |            0 |    +0.0% | -125.819 | -59434.234 | gen_side[0].u_gather_chain.place_item[506]$_DFF_P_/D
         10 |       0 |      20 |            0 |    +0.0% | -124.686 | -59374.855 | gen_side[0].u_gather_chain.place_item[479]$_DFF_P_/D
        480 |       0 |      23 |            0 |    +0.1% | -124.686 | -50798.500 | gen_side[0].u_gather_chain.place_item[479]$_DFF_P_/D

and was stopped after 480 iterations, 25 minutes in. The endpoints are
the gather registers' D pins behind the tiles' ``gather_data`` outputs, as
in ``cluster-cts-10``: the hold buffer has to go on the tile output's own
net, because the register's D pin also ends the select path with little
setup slack. What is left open: the tile and SRAM clock chains tuned on
the clock wires that routing will build (or the clock wires estimated as
they are routed), and a hold repair at global route that is called again
while it gains, as after the tree.
