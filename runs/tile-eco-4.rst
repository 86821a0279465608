tile-eco-4: slew ECO on tile-route-6, second try
================================================

``make edv_tile-eco`` on ``tile-route-6``'s final database with
``flow/common/eco.tcl`` at a slew margin of 10% and a hold margin of 0 ps,
in a work folder of its own (``EDV_TILE_WORK=build/edv_tile_eco``).

The slew repair buffered 19 nets with 36 buffers and added no hold buffer.
The incremental route rerouted 55 nets. It stopped once more on a pin
without access point (DRT-1231, on
``mask_store.g_set[0].g_base[3].mask[28]``'s SE pin), as ``tile-eco-3``
had. The second attempt ended after its 20 passes with 246 markers (234
metal spacing, 8 shorts, spread over the die), and the flow still wrote a
final database from it.

That database is not used. ``flow/common/eco.tcl`` now stops with an
error when the router's marker report is not empty; on this run it failed
with ``ECO: 246 routing rule markers left``, which is the check seen
failing on a bad input. ``edv_tile-all`` does not run the ECO, and the
tile stays at ``tile-route-6``, whose only signoff miss is slew on 33 SE
pins (worst 0.327 ns against 0.32 ns). The cause, that no repair after the
shift session sees the scan enable's nets because the functional SDC holds
``scan_en`` constant, is taken up in the shift session's scan-net split
(``flow/common/shift_hold.tcl``).
