tile-place-1: first tile placement on the full RTL
==================================================

Synthesis, floorplan at 58%, SDFH swap, power grid and placement of
``edv_tile`` with 6 threads, on the RTL as first written.

.. code-block:: text

   setup WNS (slow)      73.3 ps
   hold WNS (fast)        9.5 ps
   hold WNS (slow)       30.7 ps

The worst path ran from the word-swap enable of a slot to its current-word
register: six logic levels, then four buffers in a row with fanouts of 44, 33,
66 and 22. The enable fanned out to every bit of the 128-bit word. The slot
control was restructured so that the swap enable is registered and
replicated next to the word bits it loads, and the next run
(``tile-place-2``) no longer shows the path.

============  ============  ============
figure        tile-place-1  tile-place-2
============  ============  ============
setup WNS     +73.3 ps      +155.4 ps
setup TNS     0             0
hold (FF)     +9.5 ps       +9.6 ps
============  ============  ============

No clock tree, routing or scan stitching was run. Hold figures are before
the clock tree and only show that no path is short by construction.
