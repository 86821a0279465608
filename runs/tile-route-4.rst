tile-route-4: the tile rebuilt from the repository, same result
===============================================================

``make edv_tile-synth``, ``-floorplan``, ``-place`` and ``-cts`` with 10
threads, then ``edv_tile-route`` with 10 threads, ``edv_tile-final`` and
``edv_tile-abstract``, in an empty ``build/`` on a new machine. The
figures match ``tile-route-3`` at every step where both were read:

=================================  ===============  ===============
figure                             tile-route-3     tile-route-4
=================================  ===============  ===============
flops cloned, clones added         106, 403         106, 403
hold buffers after the tree        867              867
setup / hold after the tree        +46.7 / +5.1     +46.72 / +5.07
violations after passes 1, 2, 3    12,141 1,672     12,141 1,672
                                   1,315            1,315
passes to 0 violations             7                7
wire length                        206,898 um       206,898 um
detailed route time                88 min           125 min
=================================  ===============  ===============

The detailed route took longer because the cluster's route shared the
machine with it for its whole length (21 threads on 15 cores), not because
it routed differently. Synthesis to the end of placement took 11 minutes and
the tree 4.4 minutes. The views were written first from ``3_place.odb`` and
``4_cts.odb``, for the cluster's synthesis and placement, and then again
from ``6_final.odb``, one corner a session.

The whole signoff run on this database, ``signoff run signoff/edv_tile.toml
-j 3 --record``, took 58 minutes and gave the figures of ``signoff-final``
again, item for item:

.. code-block:: text

   SIGNOFF OPEN edv_tile (not signed off): 24 passed; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   fail hold/func/FF: -0.001465 ns (at least 0), datapath.s1_mv_high[56]$_SDFF_PP0_/QN to datapath.s0_mv_high[54]$_SDFF_PP0_/SI
   fail hold/shift/SS: -0.058036 ns (at least 0), scan_en to candidate_queue.entries[73]$_SDFFE_PP0P_/SE; 55 of 23202 endpoints miss
   fail slew/func/SS: 1595 pins over; worst reset_copy[4]$_DFF_P__clone12/SE 0.9115 ns (at most 0.32)

``runs/signoff.csv`` came out unchanged. ``make stage-balance`` read 130.7 ps
(FAIL, as before) and ``make fanout`` 24 loads (PASS) on this database.
