tile-cts-2: tile placed at density 0.66, cloned and clock tree built
====================================================================

``make edv_tile-place edv_tile-cts`` with 8 threads on the RTL after the
stage 7 move, with the placement density lowered from 0.714 to 0.66 so that
the cells cover the whole core (``tile-route-1``). The outline comes from
58% utilization of the synthesized cells with the scan swap:

.. code-block:: text

   Tile outline: cells 4244.5 um2, scan growth 542.5 um2, core 91.15 x 90.72 um, die 92.880 x 92.880 um
   setup WNS (slow)     217.7 ps      (placed, ideal clocks)
   hold WNS (fast)       -9.5 ps
   SLVT cells            3223 of 28371 (11.4%)
   flops cloned                        106
   clones added                        403
   area added by cloning (um2)      134.14
   largest load count                 1538         24
   Scan chain wire length before and after reordering: 14009.166 34090.416 um
   [INFO RSZ-0032] Inserted 867 hold buffers.
   worst slack max 46.72
   worst slack min 5.07

After the tree, with placement parasitics and propagated clocks, the stage
report (``scripts/stage_balance.tcl`` on ``4_cts.odb``) reads:

.. code-block:: text

   stage  endpoints  slack (ps)  from worst  cells  endpoint
   0            412       266.1       105.9     11  datapath.s0_best_column[4]$_SDFF_PP0_/D
   1            409       273.4       113.3     12  datapath.s1_pv_high[59]$_SDFF_PP0_/D
   4            406       275.4       115.2     13  datapath.s4_best_column[3]$_SDFF_PP0_/D
   6            463       212.0        51.8     10  control.s6_keep_word_replica.q[1]$_DFF_P__clone21/D
   7            414       160.2         0.0      8  datapath.s7_hold_replica.q[6]$_DFF_P__clone1/D
   spread 115.2 ps, limit 120 ps: PASS

and ``scripts/fanout.tcl`` finds no flop over 24 loads. The worst stage 7
endpoints are now clones of the hold replicas, whose D pins add loads to the
stage 6 logic, so the spread grew from 50.1 ps at placement to 115.2 ps after
the tree; it is close to the target and must be read again on the routed
database.

=====================================  ==============  ==============
figure                                 tile-cts-1      tile-cts-2
=====================================  ==============  ==============
placement density                      0.714           0.66
setup WNS after the tree               +64.0 ps        +46.7 ps
hold WNS after the tree (margin 5)     +5.0 ps         +5.1 ps
hold buffers                           1,348           867
clones                                 336             403
=====================================  ==============  ==============

``tile-cts-1`` was on the RTL before the stage 7 move, so the two columns
differ in RTL as well as in density. The clock arrival report
(``4_clock_tree.rpt``) gives 401 to 412 ps of mean insertion delay at SS
for the ungated and stage-gated sinks.
