signoff-cluster-1: the cluster's first whole signoff run on a routed database
============================================================================

``signoff run signoff/edv_cluster.toml -j 8 --record`` on ``6_final.odb``
and ``6_final.gds`` of ``cluster-route-4`` (one router pass, 25,010
markers), with the tile's views and GDS of ``tile-route-4``, whose own whole
run is OPEN on slack and electrical. The GDS merge first stopped, since the
cluster's configuration did not name the tile's layout
(``LEF Cell 'edv_tile' has no matching GDS/OAS cell``); it now does
(``ADDITIONAL_GDS``).

What the run found
------------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 97 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire19353.A
   FAIL  equiv        5 of 6 items passed, 656 s
           fail registers: 266 of 8481 registers' next states differ from the synthesised netlist: u_parser.reserve_low, u_ref_buffer.alloc_row[0], ...
   FAIL  gatesim      11 of 22 items passed, 868 s
           fail final/test=workload: fails from seed3: BENCH FAIL ...
   OPEN  power        0 of 1 items passed, 539 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL ...

One cause stands behind these four. ``wire19353`` is a repair buffer whose
input net, in ``3_place.odb``, was driven by the slew buffer
``load_slew19354`` and loaded by both ``wire19353`` (functional logic of the
dispatcher) and the scan input of ``u_dispatcher.mask_read_word[1]``. The
chain reordering after the clock tree
(``reorder_chains_by_clock`` in ``flow/common/scan_stitch.tcl``) took
``load_slew19354`` for a link buffer and removed it, which left
``wire19353/A`` without a driver. The bench's first error, ``record 2 has
tag 16ad, which no accepted candidate carries``, and the 266 registers that
equivalence can't match follow from it. The reordering now removes a link
buffer only when nothing else hangs on its output, downstream first. A
scratch run of the clock-tree step with the change (``cluster-fix``, below)
shows whether it leaves any pin undriven; the routed database of this run
still has the fault.

.. code-block:: text

   OPEN  slack        32 of 42 items passed, 533 s
           fail setup/func/SS: -0.22506 ns, u_parser.cfg_threshold[2]$_SDFFE_PP0P_/QN to u_result_fifo.gen_entry[4].gen_quarter[3].u_gate.gate/ENA; 2910 of 20381 endpoints miss
           fail hold/func/FF: -0.22609 ns, u_result_fifo.gen_entry[5].gen_quarter[3].quarter[37]$_DFF_P_/QN to gen_quadrant[1].u_feeder.stage_data[17]$_SDFF_PP0_/SI; 1850 of 20653 endpoints miss
           fail setup/shift/SS: -5.7341 ns, scan_en to gen_side[1].u_gather_chain.place_item[390]$_DFF_P_/SE; 8608 of 29261 endpoints miss
           fail hold/shift/FF: -0.22609 ns, same path as hold/func/FF; 1965 of 29261 endpoints miss
   OPEN  electrical   0 of 13 items passed, 526 s
           fail slew/func/SS: 588 pins over; worst gen_side[1].u_gather_chain.place_item[372]$_DFF_P_/SI 4.121 ns (at most 0.32)
           fail capacitance/func/SS: 3 pins over; worst gen_quadrant[2].u_feeder.stage_data[169]$_DFF_P__scan_out/Y 207.2 fF (at most 184.3)

Setup at SS misses by 225 ps, against +0.95 ps on placement parasitics after
the tree: the wires of a dirty route with 25,010 markers, and no repair after
the route. The shift mode's -5.7 ns and the 4.1 ns slews are on scan inputs
and scan enables: the reordering doubled the chains' link length (19,866 to
41,467 um, ``cluster-cts-3``) and took the repair buffers off the links, so
long links are left unbuffered. Hold misses by up to 226 ps at FF on scan
links as well, from the result FIFO's registers to the feeders' chains.
The cluster's ``cts_repair.tcl`` repaired setup and hold after the
reordering, but not slew, so it now runs the slew and load repair again
after it, with the scan enable free, as placement does.

cluster-fix: the reordering change on a scratch clock tree
----------------------------------------------------------

``make edv_cluster-cts`` with 3 threads in a scratch work folder holding
``cluster-cts-3``'s placement, with the changed reordering (and the tile's
routed views, which the first run did not have). It kept one of the 100
buffers on the chains' links and removed 99:

.. code-block:: text

   Scan chain 253:  341 flops on  87 leaf nets, 4 of 5 link buffers removed
   Scan chain wire length before and after reordering: 19879.343999999997 41621.364 um
   worst slack max 0.56
   worst slack min -96.36

A scratch count of nets with loads and no driver read one net on
``cluster-cts-3``'s ``4_cts.odb`` (``net19353: wire19353/A``) and none on
this run's. Equivalence and the benches have not been run on it. A second
scratch run, with the slew repair after the reordering as well, found and
repaired 44 nets on placement parasitics:

.. code-block:: text

   Scan chain wire length before and after reordering: 19879.343999999997 41621.364 um
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 143 buffers in 44 nets.

Whether that clears the routed slews and the shift mode's scan enable paths
is for the next build of the cluster to show.

The project's own checks on the final databases
-----------------------------------------------

``make scan-shift`` on both levels' final netlists (the cluster's with the
13 tile netlists) passed, and both bad inputs failed as they must:

.. code-block:: text

   SCAN PASS: 19 chains, 2438 bits checked
   SCAN PASS: 272 chains, 36118 bits checked

The undriven pin is off the chains, so the shift does not see it.
``make floorplan-final`` passed on the cluster (SLVT 8.0% of 44,241 cells,
channels 8.64 um, 13 tiles, 8 SRAMs, pin sides) and failed on the tile's
final database on two items that it judges against floorplan figures:

.. code-block:: text

   PASS  SLVT share: 3407 of 31940 standard cells (10.7%) without tap, fill and decap, limit 25.0%
   FAIL  tile utilization: 66.3% of 8269 um2, target 58.0% within 3.0
   FAIL  tile chain length: 7845 scan flops in 19 chains, 413 a chain, limit 400

Both are faults of the check on a final database, not of the tile: the 58%
target is the floorplan's, before the tree, the 403 flop clones and the 867
hold buffers (57.6% on the placed tile in CI), and the chain figure divides
every scan flop by the chains, the 403 clones included, which are off the
chains (their chains hold 392 flops, ``tile-cts-2``). The check needs the
utilization of the floorplan's cells and the length of each traced chain.

The routing check read the routed database's own rule checks, and found
fewer violations than the router's 25,010 markers, of the same kinds:

.. code-block:: text

   OPEN  routing      4 of 42 items passed, 2888 s
      8013 Lef58EolKeepOut
      3777 Short
      2029 Metal Spacing
      1538 Lef58SpacingEndOfLine
       623 Lef58CutSpacingTable
       100 Cut Short
        20 Corner Spacing

(the counts by kind are from its ``violations.txt``, 16,100 lines).

The RTL comparison failed on the same fault, and the mutants passed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3192 s
           fail registers: 979 of 8501 registers' next states differ from the RTL: u_parser.reserve_low, u_ref_buffer.alloc_row[0], ...
           fail macros: 124 of 3626 macro inputs differ from the RTL: gen_tile[9].u_tile/cfg_checkpoint[5], ...
   PASS  mutants      2 of 2 items passed, 3343 s

Where the run stopped
---------------------

The rule check of the cluster's GDS runs in 405 windows. After 28 minutes of
it, 66 windows were done, at about two a minute, so the rest needed nearly
three more hours, past the end of the session, and the run was stopped
after 57 minutes. ``drc``, ``levels`` and ``record`` never reported, and no
figures went to ``runs/signoff.csv``. The next whole run of the cluster has to
start at least four hours before it is needed.

``make flat-timing`` on both levels' final netlists and SPEFs, with every
tile instance, failed at both corners; both per-level runs passed on their
inputs. The flat figures follow the cluster's own:

.. code-block:: text

   FAIL: clk setup misses by -225.1 ps (2934 endpoints)      (SS; cluster alone -225.1 ps, 2,910)
   FAIL: clk hold misses by -205.5 ps (454 endpoints)        (SS; cluster alone -205.5 ps, 419)
   FAIL: clk hold misses by -226.1 ps (2360 endpoints)       (FF; cluster alone -226.1 ps, 1,850 in signoff)
   FAIL: inside hold: 200000 paths or more, so some tiles may be missed

With this many failing hold paths the search of hold inside the tiles hit its
cap of 200,000 paths, and the script fails rather than report a partial
figure, so the difference between inside-tile hold flat and alone is not
known on the routed cluster.
