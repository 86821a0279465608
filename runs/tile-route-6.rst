tile-route-6: clone shadows, scan-only split and a stage margin in the tree step
================================================================================

Two items of ``tile-route-5`` were open in the project's own checks: the
stages spread over 166.3 ps against the 120 ps target, and the 403 flop
clones sat off the chains with SI tied low, so full scan did not reach them.

Stage balance
-------------

Stage 7's worst path on the routed ``tile-route-5`` ran from
``output_stage.record_full`` through two fanout buffers into
``datapath.s7_pv_high[20]``, and stage 6's worst path ended in the same kind
of buffer:

.. code-block:: text

   32   40.1  187.4  104.3  902.8 v fanout4415/Y (BUFx2_ASAP7_75t_L)
   32   26.2  123.4   84.4 1051.7 v fanout4414/Y (BUFx2_ASAP7_75t_L)
   ...
   32   41.7  265.9  123.7 1063.0 ^ fanout4412/Y (BUFx2_ASAP7_75t_L)

These ``fanout*`` buffers came from the shift-mode session after the tree,
which set a fanout limit of 32 on the whole design and ran ``repair_design``
with the shift SDC. It meant to split the scan enable's leaf nets, but it
split functional nets as well, timed at the 10 ns shift clock. On the old
``4_cts.odb`` with placement parasitics, ``make stage-balance`` read stage 6
at +26.1 ps and a spread of 249.3 ps. No hold buffer lay on either path.

Changes:

- ``flow/common/shift_hold.tcl`` (moved from ``flow/edv_tile``, shared with
  the cluster) splits only nets that carry scan signals alone
  (``flow/common/scan_nets.tcl``). Every other net is held with dont_touch
  during the split: 746 scan nets open, 29,484 held, 304 buffers in 81 nets.
- ``flow/edv_tile/cts_repair.tcl`` gives the stage registers' clock pins a
  setup uncertainty of 28 + 200 ps for the repair after the tree, and takes it
  off again, so that every stage ends at 200 ps or more on placement
  parasitics. 17 endpoints were under 200 ps (worst 175.7 ps) and one resize
  brought them to 204.6 ps.

Clone shadows
-------------

``reorder_chains_by_clock`` in ``flow/common/scan_stitch.tcl`` now gives
each clone family one buffer that drives the clones' SI from the net on the
original's SI, so every clone takes its original's value in shift. The
flop before an original counts those SI loads against the 24-load limit, so
the three largest families start a chain at a scan input port, and an
original whose predecessor can't take its family moves behind one that can:

.. code-block:: text

   Scan chain 6 starts with control.s6_keep_word_replica.q\[1\]$_DFF_P_, 64 clones
   Scan chain 5 starts with reset_buffers$_DFF_P_, 38 clones
   Scan chain 7 starts with reset_slots$_DFF_P_, 26 clones
   Scan inputs of 403 clones follow their originals through 106 buffers
   Flop fanout: 7845 flops, largest 24 loads, limit 24

The chains' wire length went from 14,009 um to 34,088 um with the reordering
by clock arrival, as in earlier runs.

Run
---

``make edv_tile-cts edv_tile-route EDV_TILE_THREADS=8`` from ``tile-route-5``'s
placement, then ``edv_tile-final`` and ``edv_tile-abstract``. The tree step
added 1,257 hold buffers at the 12 ps margin and the shift session 15 (shift
hold -46.9 to +15.5 ps). Global routing left no overflow, and its repair added
1,303 hold buffers. Detailed routing converged in seven passes (12,111, 1,771,
1,293, 47, 14, 14, 0 violations) in 100 minutes at 8 threads beside other
runs, with 216,836 um of wire and 375,512 vias.

=====================================  ===================  ===================
figure                                 tile-route-5         tile-route-6
=====================================  ===================  ===================
stage spread, routed and extracted     166.3 ps             102.7 ps
stage 6 / stage 7 worst slack          +151.5 / +120.4 ps   +243.6 / +179.2 ps
stage spread at the tree step          249.3 ps             86.3 ps
largest flop fanout                    24                   24
clones shadowing in scan shift         0 of 403             403 of 403
utilization, final database            67.8%                67.6%
=====================================  ===================  ===================

The project checks on the final database: ``make stage-balance`` PASS
(102.7 ps, stage 4 at +281.8 ps and stage 7 at +179.2 ps), ``make fanout``
PASS, ``scripts/scan_shift.py --level edv_tile`` PASS (19 chains, 2,438 bits,
403 clones equal to their originals), and ``check_floorplan.py`` PASS
(57.9% at the floorplan, 19 chains traced, 391 to 392 flops).

Signoff
-------

The whole run on this database (``signoff run signoff/edv_tile.toml -j 5``)
failed on one item pair, slew in both modes:

.. code-block:: text

   fail slew/func/SS: 33 pins over; worst datapath.s7_eq[36]$_SDFF_PP0_/SE 0.327 ns (at most 0.32)

Setup was +44.2 ps at SS, hold +3.6 ps at FF and shift hold +25.7 ps at SS.
The pins are scan enable leaves that the flow's own SPEF reads under the
limit, so the slew was repaired by the routed-database ECO with a 10% margin
(``tile-eco-3``).
