synth-13: synthesis of both levels with 13 tiles
================================================

The tile flow through placement and the cluster's synthesis on the tile's
abstract, as ``make ci`` runs them from a clean checkout (6 threads).

.. code-block:: text

   edv_tile     29,781 cells, 4,294.9 um2, 7,404 flops, 35 ICGx1
   edv_cluster  33,630 cells with 13 edv_tile, 6 fakeram_256x128 and
                2 fakeram7_64x256, so 33,609 of its own; 8,368 DFFHQNx1 and
                4 DFFASRHQNx1 (the two reset synchronizers)
   edv_tile placed: setup WNS (slow) +137.1 ps, TNS 0, hold (fast) +9.5 ps,
                SLVT 3,273 of 28,696 cells (11.4%)

13 x 29,781 + 33,609 = 420,762 cells, the nearest to 432,000 of 12 to 16
tiles (14 tiles would give 450,543). The top is about twice the plan's 16,000
cells: every ASAP7 flop has only an inverted output, which costs an inverter
on most of the top's 8,372 flops, and the FIFO's 8 x 257-bit storage, the
reference buffer's bank queues and the 256-bit feeder and chain stages are
wide multiplexers. It stays under the size check's 1.5 x 32,000.

The placed tile's setup slack came out 18 ps lower than in
``tile-place-2`` (+137.1 against +155.4 ps). The only change between the
two is the nineteenth scan port, which moves every pin along the edge.
