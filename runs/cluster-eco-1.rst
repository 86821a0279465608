cluster-eco-1: the ECO on a copy of cluster-route-11
====================================================

``make edv_cluster-eco EDV_CLUSTER_WORK=build/edv_cluster_eco`` on a copy
of ``cluster-route-11``'s work folder (scripts of commit ``6bb0679``),
with 12 threads. A first attempt with 4 threads was stopped in its
router's first pass so that the signoff run beside it had the memory.

``flow/common/eco.tcl`` reads the final database with its SPEF at both
corners. What it printed, setup at SS and hold at FF, in ps:

==========================================  ===================
step                                        result
==========================================  ===================
before the ECO                              setup -154.64, hold -72.31
clock repeaters (150 ps at SS)              6 nets
slew and load                               57 slew violations; 22 cells resized, 10 buffers
setup repair                                1,323 endpoints; ends at -14.73, 20 endpoints short
hold, func                                  1,344 endpoints; 24 HB4xp67; ends at -1.86 against a 10 ps margin
hold, shift                                 1 endpoint; 1 buffer; ends at +10.03
legalization                                49,174 unchanged cells locked; 1,546 new cells
==========================================  ===================

These figures are the resizer's, on the routed parasitics with its own
estimates for the changed nets. 3,818 nets are routed again.

Its detailed route, of the changed nets on the routed database, took 25
minutes for its first pass, which left 9,615 markers, and about 20 for its
second, which left 1,470. It was stopped in its third pass so that the
session could close, and wrote no database. An ECO route that starts with
more markers than the whole route's second pass (3,105) is not an ECO in
time; the repair's gain is to be brought into the global-route step, or the
ECO's new cells legalized with less disturbance, before it joins
``make edv_cluster-all``.
