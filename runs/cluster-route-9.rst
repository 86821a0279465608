cluster-route-9: detailed route of cluster-grt-5 to its 24th pass, and the final steps
========================================================================================

``do-5_2_route`` with 12 threads and ``DETAILED_ROUTE_END_ITERATION = 24``
on ``cluster-grt-5``'s database (scripts of commit ``2e26505``), then
``do-5_3_fillcell do-5_route do-5_route.sdc`` and ``make edv_cluster-final``
with 14 threads, in the work folder that is now ``build/edv_cluster``. The
router took 118.5 minutes (32.6 GB peak) and repeated ``cluster-route-8``
pass for pass:

.. code-block:: text

   30,065  9,099  7,938  3,040  1,956  1,600  1,297  1,154  995  934
   551  356  256  141  77  59  58  58  21  21  13  13  2  2  2

The two markers left are ``cluster-route-8``'s, on M3 between the via
stacks of the M5 straps at x = 71.3 to 71.6 um, where the stacks stand on
every rail: a spacing marker between ``VSS`` and ``net26136`` at (71.409,
112.303) um and a short between ``VDD`` and ``net35119`` at (71.511,
112.573) um. Both nets leave ``hold35120`` (at x = 71.874 um) for hold
buffers west of the strap (x = 69.1 and 70.2 um), so each crosses the
strap's column on M3 between two stacks. The square around them is filled
by hold buffers of the gather registers (``cluster-route-8``). Cause: the
routing of two nets that cross a strap column in a full square, not the
grid; the grid's shapes there are those of every other strap.

``flow/edv_cluster/route_fix.tcl`` was tried on the routed database: it
took the wires off the two nets and the other nets of their cells (4 nets)
and routed them again. Its first start stopped after 18 minutes with
DRT-1231 at ``gen_side[1].u_gather_chain.place_item[54]/SE``; the second,
with that cell's 5 nets routed again too, read 1,537 markers after its
first pass and 1,492 after its second (about 14 minutes a pass), and was
stopped. It wrote nothing and is not part of the flow.

The final steps took 22 minutes. The flow's final report reads a static
drop of 12.38 mV on VDD and 10.68 mV on VSS at SS, 1.97% and 1.70% of 0.63 V.
Standard cells without fill take 9,060 um2 (taps 492, flops 3,080, timing
repair buffers 2,689, clock buffers and inverters 534 um2).

.. image:: pictures/edv_cluster_route9.png
   :width: 100%

.. image:: pictures/edv_cluster_ir9.png
   :width: 100%

Signoff on this database is ``signoff-cluster-3``.
