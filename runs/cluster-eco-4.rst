cluster-eco-4: a third ECO round on cluster-eco-3
=================================================

``make edv_cluster-eco-3`` ran ``flow/common/eco.tcl`` on ``cluster-eco-3``'s
final database with its SPEF at both corners, at the route's 14 threads. It
is now the last stage of ``make edv_cluster-all``. The whole signoff run on
its database is ``signoff-cluster-7``.

What the second round got wrong
-------------------------------

Read on ``cluster-eco-3``'s database with its SPEF, the ECO session's own
timing equals signoff's: setup -217.28 ps at SS and hold -25.04 ps at FF in
func, against signoff's -217.3 and -25.0. Two faults of the second round
then show in the session's log and paths:

- Its hold repair in shift mode inserted 36 delay cells, and reached
  +10.00 ps on ``u_ref_buffer.gen_bank[3].u_sram.u_ram/addr_in[2]``, which
  its func repair had left at -26.47 ps. Shift's clock has a 10 ns period,
  so that repair saw no setup limit. Three of its cells (``hold35077`` to
  ``hold35079``) sit on gates that the ``free_map`` paths share with the
  SRAM's address, and the worst func setup path, ``queue_head[1][0]`` to
  ``free_map[142]``, passes through them; three more (``hold35067`` to
  ``hold35069``) lie on the worst setup path into the same SRAM pin
  (-142.71 ps).
- The shift SDC is read over the functional one, and the functional SDC's
  hold false paths and max delays between ``clk`` and ``fabric_clk``
  outlived it. The session therefore timed no hold path from ``scan_en`` as
  an input on ``fabric_clk`` into registers on ``clk``, which signoff's
  shift mode times. With those exceptions taken off, the session read
  -52.23 ps at FF (``scan_en`` to
  ``gen_side[0].u_gather_chain.place_tile[9]/SE``) and -15.50 ps at SS
  (``scan_en`` to ``gen_tile[4].u_tile/scan_en``), against signoff's -52.3
  and -15.7.

The clock pin at 120 ps of slew at TT,
``gen_quadrant[1].u_feeder.stage_data[3]/CLK``, is the only load of
``clknet_repeat_14``, a repeater net of the second round that spans 53 um
with 28 fF of wire (123.1 ps at SS). The repeater script left every net
whose loads all lie beyond half its reach, and so every net with one load.

The round
---------

The round keeps the first two rounds' steps and adds, by the settings of
its make target:

- ``EDV_ECO_CLOCK_SINGLE_LOADS=1``: a clock net with one load gets a
  repeater halfway to it as well.
- ``EDV_ECO_UNHOLD="-20 15"``: each hold buffer whose output misses setup by
  more than 20 ps is removed, worst first, where at both corners the hold
  slack at its output exceeds its own delay by 15 ps; the slacks are read
  again after each removal. ``remove_buffers`` refuses these cells
  (RSZ-0097), so the script moves the loads by odb.
- ``EDV_ECO_SETUP=2``: setup repair by sizing, threshold swaps and pin swaps
  only, which makes no net without parasitics.
- ``EDV_ECO_SHIFT_SCAN_ONLY=1``: before the shift SDC is read, the
  functional exceptions between the clocks and on the scan ports are taken
  off; the shift hold repair then takes only paths that start at
  ``scan_en`` and the scan inputs, since all others are timed in func.
- Nets whose pins changed, such as the input net of a removed buffer, are
  routed again with those of new and moved cells.

What it printed, on its own timing (ps):

==========================================  ==========================================
step                                        result
==========================================  ==========================================
before                                      setup -217.28, hold -25.04
clock repeaters (80 ps at SS)               3 nets: ``clknet_repeat_14`` (123.1, one load),
                                            ``clknet_repeat_23`` and ``clknet_repeat_24``
slew                                        30 violations, 1 cell resized, 7 buffers
hold buffers under -20 ps of setup          144; 55 removed, 34 kept for their hold;
                                            worst setup then -112.87
                                            (``u_parser.gen_entry[0].u_gate.gate/ENA``)
setup, sizing only                          3,353 endpoints, 148 cells resized, 83 pin
                                            swaps; ends at -39.03 with 73 endpoints short
hold, func                                  52 endpoints, 39 HB4xp67; stopped at -4.79 on
                                            ``u_parser.reserve_low/D`` (RSZ-0064)
hold, shift (scan ports only)               91 endpoints from -52.23; 4 buffers, ends at +17.85
legalization                                58,286 unchanged cells locked, 199 placed
new cells, nets routed again                71, 634
==========================================  ==========================================

After the buffers were removed, ``report_worst_slack -max`` read
-1,705.60 ps while ``report_checks`` found -112.87 ps on the worst path; the
script reports paths there instead. The cause was not traced.

Its route ended in one attempt with markers by pass of 2,822, 342, 167, 13,
4 and 0, in 6 passes and about 25 minutes, with 1,366,978 um of wire and
762,038 vias. The final report and GDS were then written again from its
database.

.. image:: pictures/edv_cluster_eco4.png
   :width: 700
   :alt: edv_cluster, cluster-eco-4, routed
