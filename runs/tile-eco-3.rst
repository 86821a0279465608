tile-eco-3: slew ECO on tile-route-6, not finished
===================================================

``make edv_tile-eco`` (``flow/common/eco.tcl``, 4 threads) on a copy of
``tile-route-6``'s results, to mend the 33 scan enable pins that signoff read
up to 7 ps over the 0.32 ns slew limit. The flow's own ``6_final.spef`` reads
them under the limit: with no margin the ECO's ``repair_design`` found one
net to repair, so the target now passes ``SLEW_MARGIN=10``:

.. code-block:: text

   repair_design -verbose -slew_margin 10
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 19 nets.
   [INFO RSZ-0046] Found 240 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 229 hold buffers.
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   ECO: 33168 unchanged cells locked for legalization
   ECO: 278 new cells, 512 nets routed again

The hold buffers come from the 12 ps margin (signoff read +3.6 ps at FF).
Detailed routing stepped over the whole die again. Its first attempt reached
its third pass (1,185 and 290 violations) after 35 minutes and stopped on two
pins without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin mask_store.g_set\[0\].g_base\[3\].mask\[28\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin datapath.s4_mv_high\[8\]$_SDFF_PP0_/SI does not have access point

The script routed the nets of both flops again and started a second attempt,
which began its passes anew (1,477 violations after the first). It had not
converged when the session's runs were stopped, so the tile's slew miss stays
open (``edv_tile:electrical`` in ``signoff/pending``). Routing only the
changed nets, without a pass over the whole die, is what the next attempt
needs.
