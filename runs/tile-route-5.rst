tile-route-5: scan enable split, shift hold and a 12 ps hold margin in the tree step
=====================================================================================

The routed tile of ``tile-route-4`` was OPEN in its whole signoff run on two
items, both on the scan enable:

.. code-block:: text

   fail hold/shift/SS: -0.058036 ns (at least 0), scan_en to candidate_queue.entries[73]$_SDFFE_PP0P_/SE; 55 of 23202 endpoints miss
   fail slew/func/SS: 1595 pins over; worst reset_copy[4]$_DFF_P__clone12/SE 0.9115 ns (at most 0.32)

A scratch session on that tile's ``6_final.odb`` with its SPEF and the shift
SDC listed the nets behind the worst slews. Each is a scan enable leaf net
that placement had buffered and that the flop clones joined before the tree:

.. code-block:: text

   NET net2566 pins 187 driver wire2567 BUFx24_ASAP7_75t_L bbox 69.93x72.495
   NET net2532 pins 130 driver wire2533 BUFx24_ASAP7_75t_L bbox 43.686x66.555
   NET net2508 pins 151 driver wire2509 BUFx24_ASAP7_75t_L bbox 10.692x18.36
   NET net2542 pins 141 driver wire2543 BUFx24_ASAP7_75t_L bbox 68.364x73.44

On placement parasitics the tree step's own slew repair, with ``scan_en``
free, found only 6 nets over the limit, so slew alone does not bring these
nets to a size that routes under 0.32 ns. The functional hold miss of
``tile-route-4`` (-1.5 ps at FF on one scan link) came from routed
parasitics moving a path by more than the 5 ps margin.

Changes, all in the tree step (``make edv_tile-cts``):

- ``flow/edv_tile/cts_repair.tcl`` repairs slew and load again after the
  chains are reordered, with ``scan_en`` free for that repair only.
- ``flow/edv_tile/shift_hold.tcl``, a session of its own after the tree
  step, reads ``4_cts.odb`` with the shift SDC, splits every net to at most
  32 loads (``set_max_fanout`` in that session only), then repairs hold on
  the paths from ``scan_en`` and ``scan_in`` with a 15 ps margin, and writes
  ``4_cts.odb`` again. Register-to-register paths are excluded from that
  repair by a false path that exists only in that session, so that the scan
  links keep the functional repair's buffers and get no second margin. An
  attempt to do this inside the tree step's session stopped: OpenSTA cannot
  replace or unset an input delay that has a reference pin, so the
  functional SDC cannot be restored after the shift SDC.
- ``HOLD_SLACK_MARGIN`` rises from 5 to 12 ps, the difference that flat
  timing read between the tile alone and inside the cluster at FF
  (``flat-tile-routed``). On ``tile-route-4``'s final database, with its
  SPEF, 61 endpoints read under 5 ps of hold at FF and 975 under 12 ps (a
  scratch ``report_checks -path_delay min -slack_max`` count).

The tree step, ``make edv_tile-cts EDV_TILE_THREADS=6`` on the
``3_place.odb`` of ``tile-route-4`` (placement unchanged):

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
   [INFO RSZ-0046] Found 1178 endpoints with hold violations.
       final |       0 |    1814 |            0 |    +2.4% |  12.012 |   0.000 | datapath.s2_pv_high[55]$_SDFF_PP0_/D
   worst slack max 46.72
   worst slack min 11.71

and ``4_2_shift_hold.log``:

.. code-block:: text

   Shift mode, all paths:
   worst slack min -42.44
   [INFO RSZ-0035] Found 85 fanout violations.
   [INFO RSZ-0038] Inserted 301 buffers in 85 nets.
   Shift mode, paths from the scan ports:
   worst slack min -46.92
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Shift mode, paths from the scan ports, after the repair:
   worst slack min 18.75

The 12 ps margin took 1,814 hold buffers after the tree, against 867 at
5 ps, and global routing's repair added 905 more (831 endpoints), 0 overflow:

.. code-block:: text

   M2              124373         79823           64.18%             0 /  0 /  0
   M3              226454        141040           62.28%             0 /  0 /  0
   M4              229118         88388           38.58%             0 /  0 /  0
   M5              246456         56533           22.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 276316 um

``make edv_tile-route EDV_TILE_THREADS=7``, beside the cluster's route (8
threads) and, for part of the time, a signoff run: global routing took 13.8
minutes and detailed routing reached 0 violations in 8 passes, one more than
``tile-route-4``; five stubborn markers against VSS on M3 and six end-of-line
keep-outs on M2 stayed through passes 5 to 7 and cleared in pass 8:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12017.
   [INFO DRT-0199]   Number of violations = 1732.
   [INFO DRT-0199]   Number of violations = 1291.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 211600 um.
   Design area 5639 um^2 68% utilization.

=================================  ===============  ===============
figure                             tile-route-4     tile-route-5
=================================  ===============  ===============
hold margin                        5 ps             12 ps
hold buffers after the tree        867              1,814
scan enable buffers (shift step)   -                301 in 85 nets
shift hold buffers                 -                5
setup / hold after the tree        +46.72 / +5.07   +46.72 / +11.71
passes to 0 violations             7                8
wire length                        206,898 um       211,600 um
utilization after routing          66.3%            68%
route step (global and detailed)   88 min (10 thr)  188 min (7 thr,
                                                    shared)
=================================  ===============  ===============

``make edv_tile-final`` and ``edv_tile-abstract`` followed (4 minutes).
The abstract LEF is the same as ``tile-route-4``'s, so the cluster's
placement and route on that LEF stand.

.. image:: pictures/edv_tile_route.png
   :width: 500
   :alt: edv_tile routed (tile-route-5)

Its whole signoff run passes (``signoff-tile-2``). The project's checks on
the final database:

.. code-block:: text

   make stage-balance
   6            463       151.5        31.1     13  control.s6_keep_word_replica.q[1]$_DFF_P__clone20/D
   7            414       120.4         0.0     13  datapath.s7_pv_high[20]$_SDFF_PP0_/D
   spread 166.3 ps, limit 120 ps: FAIL
   make fanout
   largest 24 loads, 0 flops over 24: PASS
   make floorplan-final (tile)
   PASS  SLVT share: 3412 of 33606 standard cells (10.2%) without tap, fill and decap, limit 25.0%
   FAIL  tile utilization: 67.8% of 8269 um2, target 58.0% within 3.0
   FAIL  tile chain length: 7845 scan flops in 19 chains, 413 a chain, limit 400
   make scan-shift
   SCAN PASS: 19 chains, 2438 bits checked

The stages' worst slacks now spread over 166.3 ps, against 130.7 ps in
``tile-route-4``: stage 7's worst path fell from +158.1 to +120.4 ps and
stage 4 stayed at the top (+286.7 ps). The larger hold margin put more
delay buffers on short paths; which of them lengthen stage 7's setup path
has not been read. The utilization and chain-length failures are the
check's own weakness listed under ``floorplan_final`` in ``signoff/pending``:
it judges the final database against floorplan figures and counts the
clones, which stay off the chains, as chain flops.
