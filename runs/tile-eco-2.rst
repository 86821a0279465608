tile-eco-2: ECO with unchanged cells locked, stopped again on DRT-1231
=====================================================================

``make edv_tile-eco`` with 3 threads on a copy of ``tile-route-3``'s
results, with the two changes that ``tile-eco-1`` called for in
``flow/common/eco.tcl``: every cell that kept its master and place is locked
while ``detailed_placement`` legalizes the new ones, and only the nets on
new, moved or resized cells lose their wires. The repairs were the same as in
``tile-eco-1`` (35 slew buffers in 32 nets; functional hold -1.47 to +5.0 ps
with 58 buffers; shift hold -65.4 to +5.0 ps with 5 buffers and one resize).

.. code-block:: text

   ECO: 31940 unchanged cells locked for legalization
   ECO: 98 new cells, 188 nets routed again

The 98 new cells moved at most 4.8 um to legal sites, and 188 nets were
routed again instead of 1,663. The detailed router still stepped over every
window of the die, and stopped at about 55% of it, after 21 minutes at 3
threads (11 GB), on the same pin as before:

.. code-block:: text

   [ERROR DRT-1231] Pin word_buffers.g_slot\[1\].next_word\[44\]$_DFF_P_/SE does not have access point

The flop was locked and kept its place, so the pin lost its access points to
a neighbour, most likely one of the new cells legalized beside it. Two
changes followed in ``flow/common/eco.tcl``: new and resized cells keep one
site free on either side while they are legalized, and a DRT-1231 stop
destroys the wires of every net on the named cell and routes again, up to
four attempts.

A run with both changes on ``tile-route-4``'s results (2 threads, beside the
cluster's route) made the same repairs and legalized the padded cells:

.. code-block:: text

   ECO: 31940 unchanged cells locked for legalization
   ECO: 98 new or resized cells padded by one site
   ECO: 98 new cells, 188 nets routed again
   [INFO DRT-0184] Done with 156535 vertical wires in 4 frboxes and 118440 horizontal wires in 4 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.

Track assignment took every net of the tile, not 188: a router started in a
new session on ``6_final.odb`` routes the whole block from its guides, the
kept wires notwithstanding, which is why both earlier attempts stepped over
the whole die. At 2 threads that is a full route of two hours or more, so
the run was stopped after 29 minutes in its first pass, before it reached the
pin of the earlier stops, and neither change has been seen to work yet. The
router's incremental mode is described for repairs made after a detailed
route in the same session (OpenROAD pull request "drt: add net when it does
not exist in drt yet"), so the next attempt moves the repairs into the route
step's own session, after its detailed route; that has not been tried.
The tile's slew and hold misses stay listed in ``signoff/pending`` with the
figures of ``signoff-final``.
