tile-cts-1: first clock tree on the stitched tile
=================================================

``make edv_tile-place edv_tile-cts`` with 8 threads, on the RTL before the
stage 7 change, with the 19 chains stitched by location in vertical stripes
and a hold margin of 10 ps. The tree itself built without trouble, but hold
repair after it did not finish:

.. code-block:: text

   [INFO RSZ-0046] Found 4242 endpoints with hold violations.
       final |       0 |    6249 |            0 |    +8.7% | -59.107 | -1454.610 | feed_data_q[7]$_SDFF_PP0_/SI
   [INFO RSZ-0032] Inserted 6249 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A scratch session on the same placement, with the tree built and the SDC
read again, counted the hold endpoints by pin:

.. code-block:: text

   SI: <-60:35 <-40:63 <-20:110 <-10:300 <0:1380 <10:3479
   D:  <-60:76 <-40:148 <-20:149 <-10:150 <0:284 <10:775

Most of the misses were scan links. A chain that runs by location crosses
from one leaf of the tree to the next every few flops, and half of those
steps go from an earlier clock to a later one, which with the 28 ps clock to
QN at FF leaves no room for a 10 ps margin. The D misses are the input
registers, whose leaf sits about 70 ps after the tree's mean arrival, against
an input that may arrive at the mean arrival itself.

The chains are now cut into compact regions by recursive bisection, and after
the tree each chain is reordered so that its flops follow their leaf nets
from the latest mean arrival to the earliest (``reorder_chains_by_clock`` in
``flow/common/scan_stitch.tcl``). Inside a leaf net the order by location
stays. The hold margin went down to 5 ps. Binning the leaf nets by 5 ps of
arrival instead, to keep more of the order by location, left 541 SI misses,
so the plain order by leaf net was kept.

=====================================  ===============  ===============
figure                                 stripes, 10 ps   regions, 5 ps
=====================================  ===============  ===============
SI endpoints under 0 ps before repair  1,380            39
scan chain wire (Manhattan, um)        8,591            31,612
hold buffers                           6,249, stopped   1,348
hold WNS after repair (FF)             -59.1 ps         +5.0 ps
setup WNS after repair (SS)            not reached      +64.0 ps
=====================================  ===============  ===============

The reordering costs about 23 mm of scan wire in a tile that has about
166 mm of placed wire. Flop cloning (``clone_flops.tcl``) ran in the same
run and took the largest flop load from 922 to 24.
