cluster-route-6: the cluster routed to zero violations
======================================================

``cluster-cts-12``'s database (``build/edv_cluster_s``, later moved to
``build/edv_cluster`` for signoff), routed by the flow: global route (4
threads; no overflow, 1,374,296 um), detailed route (12 threads), fill,
then ``make edv_cluster-final`` (8 threads).

Detailed route
--------------

The router's violations after each pass:

.. code-block:: text

   23132 3651 2375 152 32 26 26 5 5 1 1 1 1 0

It ended with none after 14 passes in 71 minutes, with 1,259,195 um of wire
and 642,430 vias; its first pass took 20 minutes. This is the first
detailed route of the cluster to finish: ``cluster-route-5`` stopped after
one pass with 26,141 markers. The flow's final report reads the static
drop at 1.83% on VDD and 1.71% on VSS (limit 2.0%); the map:

.. image:: pictures/edv_cluster_ir.png
   :width: 700

and the routed layout (``final_routing``, scaled down):

.. image:: pictures/edv_cluster_route.png
   :width: 700

A name clash
------------

The final report warned of SPEF nodes it could not place, for example
``pin tile_trunk_3:106 not found`` (STA-1652, over its limit of 1,000
messages). The tile trunk's repeaters and their output nets, the register
tree's root delay chain and the tiles' and SRAMs' delay chains had been
given the same names for a buffer and its net, so a node ``net:index`` of
such a net reads as a pin of the buffer and its parasitics are lost. The
scripts now name those nets with a ``_clk`` suffix, and the tree step stops
when any net shares an instance's name (``tc_check_net_names``; it failed
on this run's tree-step database with ``222 nets share an instance's name,
first tile_clkdly_8_13``). This database still has the clash; the same
flow with the new names is ``cluster-route-7``.

Signoff on this database
------------------------

``signoff run signoff/edv_cluster.toml -j 4``, the first whole run on the
current scripts. The clash shows in three ways. The ``parasitics`` check
fails at every corner (``216 of 57380 loaded nets have no or partial
parasitics``, all of them clock chain and trunk nets); Yosys cannot read
the final netlist (``Cannot add cell `\clk_regs_delay_1' because a signal
with the same name was already created``), so ``rtl``, ``structure``,
``crossings``, ``ir``, ``power`` and ``gatesim`` end in errors rather than
verdicts; and the timing of every path through those clock nets is read
without their wires. Figures as the items finished:

==============  ====================================================================
check           result
==============  ====================================================================
lvs             7 of 8: no short and no open; the eighth is the pending row
                ``edv_cluster:lvs``, which signoff asks to remove (nothing fails
                under it)
macros          15 of 15 pass
placement       4 of 4 pass
grid            7 of 7 pass
slack           34 of 42: setup -265.1 ps at SS in func
                (``u_reset_pipe.reset_stage[0]`` to ``gen_tile[8].u_tile/tile_reset``,
                535 endpoints); hold -214.4 ps at FF in func (a tile's
                ``gather_data[23]`` into a gather register's D, 1,621 endpoints);
                shift hold -600.1 ps at SS (``u_result_fifo.read_gray[0]`` to
                ``gen_read_sync[0].u_sync.meta`` D, 1,717 endpoints at FF)
electrical      1 of 13: slew over 0.32 ns on 552 pins at SS (worst 0.5596 ns at
                ``place19123/A``); capacitance over on 4 pins
routing         6 of 7: no open, no short, no rule violation; the seventh is the
                pending row ``edv_cluster:routing``, which signoff asks to remove
clocks          11 of 16: port-register skew 67.5 ps at SS against 46.9 ps, 41 of
                521 over (``u_parser.reserve_low`` at 934.7 ps, mean 867.2 ps;
                ``signoff-cluster-2``: 106.9 ps, 391 over); clock slew 131.7 ps
                at TT on 4 of 8,450 pins
sdc             23 of 23 pass; ``constrained`` 19 of 19; ``exceptions`` 3 of 3
drc             3 of 4: the deck ran on 405 of the die's 2,024 windows and found no
                marker in the judged rules; the fourth is the pending row
                ``edv_cluster:drc``, which signoff asks to remove
mutants         2 of 2 pass
record          10 of 17: the figures in ``runs/signoff.csv`` were
                ``signoff-cluster-2``'s; they now hold this run's, without
                ``power_mw``, which this run could not measure
==============  ====================================================================

The tiles' clocks come from the trunk and chains whose wires this timing
leaves out, so the func figures are not taken as the design's until
``cluster-route-7`` is timed. The shift hold misses run from
``fabric_clk`` registers into the ``clk`` domain's synchronizers: in the
shift SDC ``fabric_clk`` is a generated copy of ``clk``, so these
crossings are timed as one clock, while the two trees reach their
registers about 430 and 890 ps after the pins at SS; the paths end on D
pins, which a flop does not capture while ``scan_en`` is 1, and the SDC's
treatment of them is open. The slew misses are on nets that no repair
saw after global routing, since ``SKIP_INCREMENTAL_REPAIR`` is set.

The run took 92 minutes at 4 jobs and ended:

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 15 passed; failed: gatesim, equiv, structure, crossings, routing, power, drc, lvs, parasitics, record; open: rtl, ir, slack, clocks, electrical; ...

``routing``, ``drc`` and ``lvs`` fail only on their pending rows, which are
taken out; ``gatesim``, ``equiv``, ``structure``, ``crossings``, ``power``,
``rtl`` and ``ir`` could not read the netlist; ``parasitics`` is the name
clash; ``slack``, ``clocks`` and ``electrical`` are open misses.
