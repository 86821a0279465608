cluster-route-12: the mended RTL laid out again
===============================================

The cluster was built from synthesis with ``make edv_cluster-synth`` to
``make edv_cluster-final`` on the scripts of commit ``ea88e79``, on the views
of ``tile-route-10``, which now carry ``scan_en``'s arcs:

- ``cluster-place-11``: synthesis to placement, 4 threads, 8 minutes.
- ``cluster-cts-21``: the tree step and the shift-hold session, 4 threads,
  13 minutes.
- ``cluster-grt-14`` and ``cluster-route-12``: ``make edv_cluster-route``,
  now at ``EDV_CLUSTER_ROUTE_THREADS`` = 14 for the whole stage, global
  route 44 minutes and detailed route 74, then ``make edv_cluster-final``.

The RTL adds eight result FIFO entries (2,056 flops) and four scan ports.
Synthesis gives 38,436 cells of the top's own, against 34,009, and the
scan stitch 28 ``clk`` chains of 364 or 365 flops and one ``fabric_clk``
chain of 307.

==========================================  ======================  ======================
figure                                      cluster-grt-13 /        cluster-grt-14 /
                                            cluster-route-11        cluster-route-12
==========================================  ======================  ======================
placement (ideal): setup SS / hold FF       -                       +31.3 / -61.0
tree step: setup / hold after               -2.73 / +9.99           -1.42 / +9.97
shift, paths from the scan ports, hold      -                       -509.6 to +11.1
global route: setup / hold after repair     -157.50 / -55.81        -140.65 / -157.93
hold repair on the placement estimate       to +10.00               stopped at -46.9
overflow                                    0                       0
router markers by pass                      20,104, 3,105,          24,839, 3,767,
                                            1,903 ... 0 after 14    2,597, 290 ... 0
                                                                    after 22
wire length                                 1,260,013 um            1,337,037 um
vias                                        635,897                 723,911
HB4xp67 hold cells, final netlist           -                       8,875
==========================================  ======================  ======================

The shift-hold session now sees the tiles' ``scan_en`` pins. Before its
repair the worst shift hold from the scan ports was -509.6 ps, on SE pins of
the cluster's own gather chain, and after it +11.1 ps on the placement
estimate.

In the global-route step the hold repair stopped at -46.9 ps on the placement
estimate, on SRAM address pins, with 2,428 endpoints at the start, and the
global route read -157.9 ps after it (``gen_tile[4].u_tile/scan_in[5]``,
``u_ref_buffer.request_open[4]``). The worst setup path there shows the
cause that ``cluster-grt-11`` found. The level-4 net of
``clkbuf_4_9__f_clk_regs`` (87.7 fF, 17 leaves) delays its leaf
``clkbuf_leaf_157_clk_regs`` by 267 ps, so that path is launched late:

.. code-block:: text

      17   87.7   21.5   34.5  990.5 ^ clkbuf_4_9__f_clk_regs/Y (BUFx24_ASAP7_75t_L)
      16   27.1   47.9  267.0 1257.5 ^ clkbuf_leaf_157_clk_regs/Y (BUFx24_ASAP7_75t_L)
                 52.8    7.3 1264.8 ^ u_ref_buffer.request_open[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                              -217.1   slack (VIOLATED)

No change to the tree was tried in this run. The router reached no marker
after 22 passes, in 74 minutes.

.. image:: pictures/edv_cluster_route12.png
   :width: 700
   :alt: edv_cluster, cluster-route-12, routed
