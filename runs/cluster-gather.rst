cluster-gather: open flag registered at every gather chain place
================================================================

The placed cluster (first placement with stitched chains, 11.88 um channel)
missed setup at SS on 142 endpoints:

.. code-block:: text

   -88.8   19   269.2   525.6  u_ckpt_store.gather_open[1]$_SDFF_PP0_/QN -> gen_side[1].u_gather_chain.place_valid[0]$_SDFF_PP0_/D
   -50.4   13   137.6   301.1  u_parser.beat[19]$_DFF_P_/QN -> u_parser.cfg_threshold[3]$_SDFFE_PP0P_/D

The checkpoint store's open flag went to every place of the chain, where the
insertion choice was worked from the far end, so the flag's fan-out ran
through a ripple across four places spread along 400 um.

The chain now decides each place from at most its upstream neighbour, since
neighbouring places start checkpoints on opposite cycles, and the open flag
is registered at each place (``HELD_OPEN``). Because a place acts on a flag a
cycle old, the store opens at 6 free entries of 7 (``OPEN_ROOM`` = PLACES +
2, ``DEPTH`` 7): with S the queue count plus records in the chain, a set
flag allows insertion only when the count two cycles earlier was at most
DEPTH - 6, at most 2 records reach the queue in those cycles and the chain
holds at most 4, so S never exceeds DEPTH. A new assertion checks that bound;
with the old room of PLACES + 1 it fires in 5 of 11 bench runs. The parser
now applies a configuration from a register a cycle later.

=====================================  ===========  ===========
figure (placed, SS, ideal clocks)      before       after
=====================================  ===========  ===========
worst slack                            -88.8 ps     +8.5 ps
failing endpoints                      142          0
gather chain east                      -88.8 ps     +8.5 ps
parser configuration registers         -50.4 ps     +235.8 ps
cells per tile-cycle (bench)           511.6        513.6
=====================================  ===========  ===========

Bench, lint and the mutant bars pass. The figures are from a cluster
placement in a separate work folder with 4 threads; the new worst path is the
core reset into the east chain's place 0 item mux. Hold was not looked at.
