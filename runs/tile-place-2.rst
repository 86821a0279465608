tile-place-2: tile placed at full size
======================================

``make edv_tile-synth edv_tile-floorplan edv_tile-place`` with 6 threads on
the tile RTL of this release. The synthesis sets the cell count used for
``TILES`` and the outline.

.. code-block:: text

   synthesis     29,780 cells (27,606 without buffers), 7,404 flops, 35 ICGx1
   area          4,294.9 um2, 4,834.7 um2 after the SDFH swap
   die           93.312 x 93.420 um, core 91.584 x 91.260 um
   placed        28,686 cells, utilization 57.0%
   setup WNS (slow)     155.4 ps
   setup TNS (slow)       0.0 ps
   hold WNS (fast)        9.6 ps
   SLVT cells            3273 of 28686 (11.4%)
   M6 tracks under straps  112 of 1459 (7.7%)

Worst setup slack of each ring stage at SS, with ideal clocks:

=====  =========  ======================================  ==================================
stage  slack      endpoint                                path
=====  =========  ======================================  ==================================
0      310.9 ps   ``s0_best[6]``                          column-3 score step, 12 cells
1      325.4 ps   ``s1_mh_last``                          carry chain, 11 cells
2      242.1 ps   ``s2_best[2]``                          score step with MAJx2, 10 cells
3      309.5 ps   ``s3_mh_last``                          carry chain, 11 cells
4      293.7 ps   ``s4_best[6]``                          score step, 12 cells
5      319.8 ps   ``s5_ph_last``                          carry chain, 11 cells
6      284.6 ps   ``s6_best_column[3]``                   best column update, 12 cells
7      155.4 ps   ``s7_eq[54]``                           base fetch and mask select, 14 cells
=====  =========  ======================================  ==================================

Setup is met with 155 ps to spare, so no timing setting was changed. The
stage-balance target (every stage within 120 ps of the worst) is missed by
50 ps: stage 7, which fetches the next pass's bases and selects column 0's
mask through three buffers of the select fan-out, is 170 ps slower than
stage 1. It is listed in ``signoff/pending``.

The placed picture (``runs/pictures/edv_tile_place.png``) shows the cells
pulled towards the pin edge on the south, with the top corners lightly
used at a placement density of 0.714. Global routing was not run here.

Not run: clock tree, routing, scan stitching, IR drop.
