cluster-eco-2 and cluster-eco-3: two ECO rounds on cluster-route-12
====================================================================

``make edv_cluster-eco`` (``cluster-eco-2``) and then ``make
edv_cluster-eco-2`` (``cluster-eco-3``) ran on ``cluster-route-12``'s build
folder, with the route's 14 threads. Both rounds are ``flow/common/eco.tcl``
on the final database with its SPEF at both corners. They are now the last
two stages of ``make edv_cluster-all``.

Static drop at the tile centres
-------------------------------

``signoff-cluster-5`` read its worst VDD drop, 14.2 mV, at
``gen_tile[7].u_tile``. Signoff's drop analysis draws a tile's current at the
centre of each of its M6 supply pins, and the current file shows 1.76 mA
leaving that point along each 0.288 um pin to the nearest cluster M7 strap,
4.7 um east. At 0.38 ohm a square that is about 6.2 ohm, or 10.9 mV. The M7
straps keep a 10.8 um pitch while the tiles stand 101.52 um apart, so the
distance from a tile's centre to its nearest strap runs from 0.4 to 4.7 um
across the columns, and the tiles nearest their straps read the least drop.

``flow/edv_cluster/tile_straps.tcl`` gives each tile whose centre has no
strap of each net within 1.5 um a VDD and a VSS strap on M7 over its centre,
joined to the tile's M6 pins and to the M8 mesh with pdngen's own vias for
the same crossings. Nine of the 13 tiles get them. Signoff's own VDD script,
run on a copy of ``signoff-cluster-5``'s layout with the straps added, read:

.. code-block:: text

   Worstcase IR drop: 1.19e-02 V
   Percentage drop  : 1.70 %

against 2.03%. The worst point moved to ``clkbuf_4_7__f_clk_regs`` at
(416.18, 133.65) um, a cell at a row end beside a tile.

First round
-----------

The first round places the straps, puts a repeater on each clock net whose
worst load slew is over 80 ps at SS, repairs slew, setup and hold in both
modes, and routes the changed nets. What it printed, on its own timing with
the routed parasitics (ps):

==========================================  ==========================================
step                                        result
==========================================  ==========================================
before                                      setup -185.98, hold -203.54
straps                                      9 tiles
clock repeaters (80 ps at SS)               19 nets, the worst ``clknet_4_9__leaf_clk_regs`` at
                                            608.6 ps, 15 of its 17 loads moved
slew                                        72 violations, 31 cells resized, 21 buffers
setup                                       1,093 endpoints, 1,081 cells resized, 73 clones;
                                            ends at -42.61 with 81 endpoints short
hold, func                                  1,424 endpoints, 616 HB4xp67, ends at +10.02
hold, shift                                 none
legalization                                54,659 unchanged cells locked, 3,103 moved,
                                            at most 21.2 um
new cells, nets routed again                2,291, 6,150
==========================================  ==========================================

Its route took three attempts:

- The first stopped when its route began: ``detailed_route`` no longer takes
  ``-bottom_routing_layer`` (DRT-0509). The database keeps the routing
  layers from the floorplan, so ``eco.tcl`` passes none.
- The second stopped in its third pass with DRT-1231 on
  ``u_dispatcher.message_assignment[4]``'s SI pin, routed that cell's nets
  again as ``eco.tcl`` does, and started over: 22,907, 4,326, 4,014, 2,179,
  2,118 markers, and then 2,117 for every pass up to the 30th. It wrote no
  database. Of the last markers, 926 lay between the M1 and M2 rails and
  clock root nets that carry the tree's double-spacing rule, such as
  ``clknet_0_u_result_fifo.gen_entry[2].gen_quarter[1].quarter_clk``, in the
  result FIFO and the middle channel. None of those nets was among the
  changed ones, so the router had ripped them up beside its own markers.
- The third takes the non-default rule off all 356 nets that carried it
  before routing, and holds the clock network's 1,919 driving cells through
  the repairs (the repairs came out the same). Its markers by pass:
  19,532, 1,061, 739, 46, 16, 7, 2, 2, 0, in 9 passes and about 31 minutes.
  Wire length 1,370,145 um, 757,650 vias.

Signoff on the first round's database was stopped after its timing and
power checks, since these already showed the round's fault:

.. code-block:: text

   fail setup/func/SS: -0.32727 ns, gen_quadrant[2].u_reset_pipe.reset_stage[0]$_DFF_P_/QN
        to gen_tile[11].u_tile/tile_reset; 3840 of 24503 endpoints miss
   fail hold/func/FF: -0.065498 ns; 363 of 24779 endpoints miss
   fail capacitance/func/SS: 29 pins over; worst hold32387/Y 36.09 fF (at most 23.04)
   fail slew/func/SS: 270 pins over; worst place18340/A 0.9489 ns

The worst path runs through ``hold32387``, a delay cell of the round's hold
repair, which drives 36.1 fF of routed wire at 0.673 ns of slew and takes
359 ps. The ORFS session reads the SPEF of the nets that existed, and the
nets that the round makes have no parasitics at all while it repairs, so the
hold buffers and the clock repeaters were timed without wire. An attempt to
give the changed nets the resizer's placement estimate, made before the SPEF
was read again, stopped the setup repair with GRT-0703 and is not kept.

Second round
------------

The second round runs the same script on the first round's database, whose
SPEF now covers every net of the first round (ps):

==========================================  ==========================================
step                                        result
==========================================  ==========================================
before                                      setup -327.27, hold -65.50, as signoff read
straps                                      none (every tile served)
clock repeaters (80 ps at SS)               7 nets, the worst ``clknet_repeat_10`` at 312.8 ps
slew                                        204 violations, 133 cells resized, 50 buffers
setup                                       3,070 endpoints, 379 cells resized, 20 clones;
                                            ends at -42.09 with 72 endpoints short
hold, func                                  476 endpoints, 5 HB4xp67; stopped at -26.47 on
                                            ``u_ref_buffer.gen_bank[3].u_sram.u_ram/addr_in[2]``
hold, shift                                 12 endpoints, 36 HB4xp67, ends at +10.00
legalization                                57,326 unchanged cells locked, 1,143 moved
new cells, nets routed again                707, 2,250
==========================================  ==========================================

Its route ended in one attempt with markers by pass of 10,932, 659, 368, 36,
2, 2 and 0, in 7 passes and about 22 minutes, with 1,366,976 um of wire and
761,381 vias. The final report and GDS were then written again from its
database. The whole signoff run on it is ``signoff-cluster-6``.

.. image:: pictures/edv_cluster_eco3.png
   :width: 700
   :alt: edv_cluster, cluster-eco-3, routed
