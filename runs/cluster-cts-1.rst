cluster-cts-1: first clock tree of the cluster, hold repair stopped
===================================================================

``make edv_cluster-cts`` with 6 threads, on ``cluster-place-5`` and the
tile's views written from its clock-tree database (``4_cts.odb``), since the
routed tile was not ready. The tree builder balanced the register tree
against the tiles' insertion delay by strings of delay buffers:

.. code-block:: text

   clock        sinks           count    early     mean     late     skew
   clk          registers        8186    481.3    918.9   1022.4    541.1
   clk          tiles              13    328.3    561.2    579.9    251.6
   clk          srams               8    511.6    979.8   1110.9    599.3
   fabric_clk   registers         295    244.5    435.4    443.0    198.5

(early is the fast corner's earliest arrival, late the slow corner's latest,
so the last column is not a skew within one corner.) Hold repair then stayed
at its first endpoint for more than 600 rounds:

.. code-block:: text

      640 |       0 |      91 |            0 |    +0.1% | -250.881 | -162222.547 | u_mask_queue.u_sram_gt.u_ram/wd_in[142]

A scratch session with the same tree gave the path at FF: the launching
register ``u_mask_queue.hold_bases[44]`` sits behind the mask queue's clock
gate at 468 ps, while the SRAM's clock pin, joined to the nearest ungated
register leaf 70 um away, sees 747 ps behind fourteen ``delaybuf`` cells that
the tree inserted on that branch. With the SRAM's 50 ps hold time the slack
is -260.4 ps. The gated branches were not delayed with the rest, so the
SRAMs, which must hang on ungated leaves, are about 280 ps late against the
registers that write them.

To get a first routed database and a whole signoff run, the next run repairs
setup only after the tree and skips the repair at global routing. The tree
needs its gated branches balanced with the ungated ones, or SRAM clocks
taken from a point as early as the gated leaves, before hold can be closed.
