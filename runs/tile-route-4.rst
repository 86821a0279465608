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
