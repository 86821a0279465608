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
four attempts. A run with both changes was cut off with the machine before it
reached the router, so neither change has been seen to work yet. The tile's
slew and hold misses stay listed in ``signoff/pending`` with the figures of
``signoff-final``.
