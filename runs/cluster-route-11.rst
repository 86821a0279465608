cluster-route-11: the cluster routed to no marker with delay-cell hold buffers
==============================================================================

The cluster built again from synthesis on this machine with the scripts of
commit ``5761101``, on the views of ``tile-route-9``:

- ``cluster-place-10``: ``make edv_cluster-synth edv_cluster-floorplan
  edv_cluster-place``, 4 threads, 5 minutes.
- ``cluster-cts-20``: ``make edv_cluster-cts``, 4 threads, 11 minutes.
- ``cluster-grt-13``: ORFS ``do-5_1_grt``, 4 threads, 57 minutes.
- ``cluster-route-11``: ORFS ``do-5_2_route do-5_3_fillcell do-5_route``
  with 14 threads (70 minutes), then ``make edv_cluster-final``.

Together these are ``make edv_cluster-all`` with the thread counts above.
Hold buffers are the kit's delay cell HB4xp67 (``EDV_HOLD_CELLS``,
``runs/cluster-grt-11.rst``).

==========================================  ===================  ===================
figure                                      cluster-grt-7 /      cluster-grt-13 /
                                            cluster-route-10     cluster-route-11
==========================================  ===================  ===================
tree step: hold by repair call (FF)         -203.1 ... +10.0     -127.00, -66.09,
                                                                 -24.38, +10.01
tree step: setup / hold after               -24.40 / +9.73       -2.73 / +9.99
global route: setup / hold after repair     -165.5 / -24.6       -157.50 / -55.81
hold buffers after global route             -                    8,511
of them in x 50-100, y 100-125 um           3,297                748
standard cells after global route           -                    66,454
overflow                                    0                    0
router markers by pass                      29,567, 9,609,       20,104, 3,105,
                                            8,164, 4,615 ...     1,903, 152, 85, 28,
                                            1,207 after 12,      27, 27, 11, 11, 11,
                                            stopped              1, 1, 0
wire length / vias                          -                    1,260,013 um /
                                                                 635,897
==========================================  ===================  ===================

With 748 hold buffers in the square where ``cluster-route-10`` kept its
markers, against 3,297, the router reaches no marker after 14 passes, in
70 minutes. A route of ``cluster-grt-11``'s global
route with 10 threads, stopped when this run's global route was written,
had 20,055 markers after its first pass.

.. image:: pictures/edv_cluster_route11.png
   :width: 700
   :alt: edv_cluster, cluster-route-11, routed
