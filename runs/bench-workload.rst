bench-workload: sustained throughput
====================================

The ``workload`` run of the cluster bench streams 160-base windows in
segments of 8, 9, 12, 15 and 64 candidates with the job link kept full, and
prints ``cells_per_tile_cycle`` over the steady window (the specification,
Throughput). It decided three changes of the cluster RTL.

=============================  ======  =======  ========================================
RTL                            TILES   figure   cause of the loss
=============================  ======  =======  ========================================
first cluster RTL              16      375.7    tiles idle with nothing bound (28% of
                                                stage-7 turns), word requests late on
                                                the tiles nearest the centre
dispatcher and chains revised  16      402.7    the cluster refused the job link for
                                                1,592 of 6,494 cycles
reference buffer reservation   16      491      (signoff bench, ``lead_cluster_fn``)
TILES set to 13                13      511.6    (``make sim``, and signoff's mutant run)
=============================  ======  =======  ========================================

In the first version the request chains gave the upstream (far) tiles
priority and each chain carried a request only every other cycle per tile,
so the tiles next to the centre waited more than the 80 cycles that a
next-word buffer covers. The dispatcher also held a tile's runs until 24
candidates were outstanding, so the reference rows ran out while some tiles
had nothing queued. The revised RTL gives each bank its own open flag on the
request chains, queues requests per chain and bank, and reserves the next
free row and dispatch room a cycle ahead in the parser.

With 13 tiles the job link (0.33 candidates a cycle at 160 bases) keeps every
tile busy, and the figure is 511.6 of 512.

.. code-block:: text

   FIGURE cells_per_cycle 6650.7
   FIGURE cells_per_tile_cycle 511.6
   FIGURE cycles 6479
   workload: BENCH PASS
