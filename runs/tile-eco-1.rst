tile-eco-1: slew and hold ECO on the routed tile, stopped in detailed routing
=============================================================================

``make edv_tile-eco`` with 6 threads on a copy of ``tile-route-3``'s results.
``flow/common/eco.tcl`` reads ``6_final.odb`` with ``6_final.spef`` at both
corners and repairs what the whole signoff run of that database left
(``signoff-final``): slew at the flop clones' scan enables and hold in both
modes. The repairs themselves went as planned:

.. code-block:: text

   worst slack max 46.83
   worst slack min -1.47
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 35 buffers in 32 nets.
   [INFO RSZ-0046] Found 61 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   [INFO RSZ-0046] Found 136 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 98 new cells, 1663 nets routed again

The first hold repair is the functional mode (-1.47 ps to +5.0 ps), the
second the shift mode with the scan enable's port budget (-65.4 ps to +5.0
ps on the ``scan_en`` tree). Detailed routing then rerouted the whole tile
rather than the 1,663 nets, and stopped after 27 minutes:

.. code-block:: text

   Completing 50% with 1539 violations.
   [ERROR DRT-1231] Pin word_buffers.g_slot\[1\].next_word\[44\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 73 DRT-1231

The incremental global route gave every net a new guide, so the router took
the ECO as a new route of the whole block, and a scan-enable pin next to the
new buffers lost its access point. Two changes would follow: lock the
unchanged cells around ``detailed_placement``, so that only new cells move,
and route only the changed nets. A full reroute of the tile takes about 90
minutes at 10 threads, which did not fit beside the cluster's route, so the
ECO is left out of ``edv_tile-all``, and the tile's slew and hold misses stay
listed in ``signoff/pending`` with the figures of ``signoff-final``.
