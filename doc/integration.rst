Integration notes
=================

The cluster is one hardened partition, ``edv_cluster``, of 913.680 x
211.680 um, with 13 hardened ``edv_tile`` instances and eight SRAMs inside.
The accelerator places eight of them in its cluster column, each between the
chaining cluster on its north edge and the traceback cluster on its south
edge. The tile is signed off on ``tile-route-7`` and its exact rebuild
``tile-route-10``. The cluster is not, and its whole signoff run on
``cluster-eco-4`` ends open (``signoff-cluster-7``), but its views are good
for floorplanning and early chip timing. Every figure
names the record in ``runs/`` of the run that made it.

Pins
----

The counts are read from the routed cluster database of ``cluster-route-12``.
There are no pins on the east edge.

=====  =====  ====  ==========================================================  ===========================
side   layer  pins  ports                                                       position (um)
=====  =====  ====  ==========================================================  ===========================
north  M5     130   ``job_*``, alternating with M7, 0.773 um apart              x = 407.916 to 607.260
north  M7     129   ``job_*``
south  M5     130   ``res_*``, in the same order as the north edge              x = 407.916 to 607.260
south  M7     129   ``res_*``
west   M6     557   ``scan_in``, ``scan_out``, ``scan_en``, clocks and resets   y = 2.000 to 209.680
top    M9     170   ``VDD`` and ``VSS``, 85 vertical straps each                y = 1.071 to 210.609
=====  =====  ====  ==========================================================  ===========================

The stream pins lie over and under the centre of the strip. From west to
east they carry data bits 0 to 127, then ``tvalid``, ``tlast`` and
``tready`` (x = 506.844 to 508.380 um), then bits 128 to 255. Both streams
are AXI4-Stream without ``tkeep`` or ``tstrb``. The chaining cluster must
respect ``job_tready`` from the first cycle of a compute reset, and the
traceback cluster sees ``res_tvalid`` low during a fabric reset.

Clocks and resets
-----------------

The clocks, resets and scan enable enter at the west end, at the height of
the middle channel between the tile rows, on M6 at x = 0.

==================  =========  ==========  ==========  =============  ================================
port                y (um)     ``func``    ``shift``   uncertainty    reaches
==================  =========  ==========  ==========  =============  ================================
``rst_n``           97.360     async       async       -              compute domain and tiles
``fabric_rst_n``    97.744     async       async       -              FIFO read side, output register
``clk``             98.512     0.938 ns    10 ns       28 / 8 ps      tiles, centre, SRAMs, FIFO write
``fabric_clk``      99.280     1.25 ns     10 ns       38 / 8 ps      FIFO read side, output register
``scan_en``         100.048    0           1           -              every scan flop and clock gate
==================  =========  ==========  ==========  =============  ================================

Uncertainty is given for setup and hold. In ``func`` the two clocks are
asynchronous, and the crossings between them are bounded to 938 ps with no
hold check. In ``shift`` the tester drives both clock pins from one 100 MHz
source, in phase. ``edv_cluster_shift.sdc`` therefore creates ``fabric_clk``
as a copy of ``clk``, so that ``scan_en``, which the flops of both clocks
take, is held to its 2 ns budget on both. The register-to-register crossings
between the clocks end on D pins, which capture nothing while ``scan_en`` is
high, and no chain crosses between the clocks. These crossings keep the
functional bound of 938 ps and have no hold check, as in ``func``. A tester
that shifts the two clocks apart must first time that case again.

The cluster's timing views carry its insertion delay. ``clk`` reaches the
port registers 0.931 ns after the pin on average at SS, and the latest
0.984 ns, 52.8 ps after that mean (``signoff-cluster-7``). Inside each tile
its own tree adds 342.5 ps at SS and 218.0 ps at FF (the views of
``tile-route-7``), which the cluster's clock chains allow for.

Both resets are asserted asynchronously, released through
``edv_reset_sync``, and must be held for at least 16 cycles of their own
clock with the clock running. The SDC bounds their paths from the pins to
938 ps with no hold check. The two resets are independent and may be
asserted in any order. After a compute reset, the source sends one flush
packet (a single beat of type 0 with ``job_tlast`` high) before anything
else, because the parser discards beats up to the first ``job_tlast`` after
a reset. It then sends a configuration packet if it wants other values than
the reset ones. A fabric reset discards the packets in the result FIFO, and
results still inside the compute domain are sent once the FIFO has
realigned. A compute reset loses all work inside the compute domain, but
whole packets already in the FIFO still leave.

Port budgets
------------

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF. Delays
count from the mean clock arrival at the cluster's registers, so the chip's
budget starts where the cluster's tree delivers the clock. The budgets come
from ``signoff/edv_cluster.limits.toml`` and ``signoff/edv_cluster.toml``,
and ``constraints/edv_cluster_func.sdc`` and ``edv_cluster_shift.sdc`` carry
them.

===========================  ==============  =====  =========  ========  ===================================
ports                        clock           mode   max (ps)   min (ps)  notes
===========================  ==============  =====  =========  ========  ===================================
``job_*`` in                 ``clk``         both   375        0         into a two-entry skid buffer
``job_tready``               ``clk``         both   375        0         from a register
``res_*`` out                ``fabric_clk``  both   560        0         from registers
``res_tready``               ``fabric_clk``  both   560        0         into a register
``scan_in``, ``scan_out``    chain's clock   func   375        0         hold only, setup is a false path
``scan_*``                   chain's clock   shift  2,000      0         100 MHz shift, ``scan_en`` included
``rst_n``, ``fabric_rst_n``  none            both   938 bound  no check  asynchronous assertion
===========================  ==============  =====  =========  ========  ===================================

Chain 275 and its pins run on ``fabric_clk`` and every other chain on
``clk``. Note that both SDC files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so a chip flow that reads them needs that file or its
own procedure of the same name.

Scan
----

Scan is full, and every chain has its own ``scan_in`` and ``scan_out`` bit
on the west end. The lengths below are those that ``make scan-shift``
traces in the final netlists of ``tile-route-10`` and ``cluster-eco-4``.

==============  ======  ===================================  ==============  ==========================
chains          count   runs through                         clock           flops a chain
==============  ======  ===================================  ==============  ==========================
0 to 246        247     tile ``t`` holds ``19 * t`` to       ``clk``         392, or 391 for chain
                        ``19 * t + 18``                                      ``k`` = 1, 2, 3, 10, 12, 16
247 to 274      28      the cluster's own logic              ``clk``         365, or 364 for chains
                                                                             247, 258 and 261
275             1       FIFO read side, output register      ``fabric_clk``  307
==============  ======  ===================================  ==============  ==========================

Shift runs at 100 MHz with ``scan_en`` high, which also opens every clock
gate, so a full load takes 392 shift clocks. Every scan flop is an SDFH
with only an inverted output, so each stage inverts and a chain of L flops
returns the bit that went in inverted L times. For example, a tile chain of
392 flops and the cluster's own chains of 364 return it true, while the
chains of 365 and the ``fabric_clk`` chain of 307 return it inverted. The
chain order is written to ``scan_chains.txt`` at placement and changed
after the clock tree, so the final netlist is the reference for
pattern generation. The tile's 403 flop clones (``tile-cts-2``) are not on a
chain and load D in every capture cycle. ``make scan-shift`` passes on the
final netlists of ``tile-route-10`` and ``cluster-eco-4``, through 276
chains (``signoff-cluster-7``).

On the west edge the chains of the south tile row come first from the
south, then the cluster's own chains around the clocks and resets, then the
chains of the north row. The north row holds tiles 0 to 3 and 7 to 9, the
south row tiles 4 to 6 and 10 to 12.

Power and IR drop
-----------------

The power figures are at TT in the functional mode, with the activity of the
bench's ``workload`` run (``bench-workload``). That run streams 160-base
windows in segments of 8, 9, 12, 15 and 64 candidates with the job link
kept full, for 5,889 ns, and keeps every tile busy (514.7 cells per tile and
cycle in ``signoff-cluster-5``). The activity comes from a simulation without
cell delays, so glitch power is left out.

=========  ========  ==============================================  =====================
level      power     covers                                          run
=========  ========  ==============================================  =====================
tile       20.14 mW  one tile                                        ``tile-route-10``
cluster    336.4 mW  the top's cells, the SRAMs at 3 mW each and     ``signoff-cluster-7``
                     13 tiles at the tile run's 20.14 mW
=========  ========  ==============================================  =====================

The tile's timing view carries no power, so signoff counts each tile at its
own run's figure. The top's own cells and the SRAMs then draw
336.4 - 13 x 20.14 = 74.6 mW. The SRAM share is an estimate, since their
views give no power.

The static drop budget of 3% for each rail is split into 1.0% inside the tile
and 2.0% from the cluster's M9 pins to the tile's M6 pins, because the two
drops add. Both analyses take ideal supplies at the level's own pins, so the
chip's grid up to the cluster's M9 pins is outside this budget.

=========  =======  ==========  ==========  =====================  ========
level      limit    VDD         VSS         run                    met
=========  =======  ==========  ==========  =====================  ========
tile       1.0%     0.71%       0.70%       ``tile-route-10``      yes
cluster    2.0%     1.12%       0.93%       ``signoff-cluster-7``  yes
=========  =======  ==========  ==========  =====================  ========

The cluster's worst VDD drop is 7.9 mV, at ``delaybuf_11_clk`` at (416.18,
133.65) um, a clock buffer at a row end beside a tile, and its worst VSS
drop 6.5 mV (``signoff-cluster-7``). The analysis draws each tile's current
at the centre of its M6 pins, so every tile centre has a VDD and a VSS strap
on M7 within 1.5 um (``flow/edv_cluster/tile_straps.tcl``).

Timing across the levels
------------------------

Hold inside the tile is repaired with a 12 ps margin (``HOLD_SLACK_MARGIN``
in ``flow/edv_tile/config.mk``), because flat timing on the clock-tree
cluster read the tile's hold 12.0 ps worse at FF than the tile alone
(``flat-tile-routed``). On the final databases of ``tile-route-10`` and
``cluster-eco-4`` ``make flat-timing``, one search for each tile instance,
gives:

=====================================  =================  ===============  =====================
figure                                 tile or its views  flat             run
=====================================  =================  ===============  =====================
hold at FF inside a tile               +4.7 ps            +4.7 ps          ``signoff-cluster-7``
hold at SS inside a tile               +23.2 ps           +23.2 ps         ``signoff-cluster-7``
setup at SS inside a tile              +52.5 ps           +52.5 ps         ``signoff-cluster-7``
hold at FF, whole cluster              -4.4 ps            -4.4 ps          ``signoff-cluster-7``
hold at SS, whole cluster              +20.9 ps           +18.9 ps         ``signoff-cluster-7``
setup at SS, whole cluster             -71.5 ps           -71.5 ps         ``signoff-cluster-7``
=====================================  =================  ===============  =====================

``make flat-timing`` times the ``func`` mode only. In ``shift`` the paths
across the tile boundary are timed by signoff's cluster run through the
tile's views, which carry ``scan_en``'s arcs (see Hand-off).

Inside the tiles flat hold reads 0.0 ps worse than the tile alone at both
corners, within the 12 ps margin. For the whole cluster flat hold reads
1.9 ps worse than with the tile's views at SS and the same at FF, and flat
setup the same, so the cluster's timing is judged flat with
``make flat-timing`` as well.

SRAM views
----------

The six ``fakeram_256x128`` and two ``fakeram7_64x256`` are the kit's
placeholder SRAMs. They have a typical Liberty view only, which every corner
reads, and the SDC derates their cells by 10% instead of 5%. Every figure
that depends on them is an estimate:

* setup and hold of every path into or out of an SRAM at SS and FF
* the SRAM clocks, taken about 70 ps ahead of their writers at FF for the
  SRAMs' 50 ps hold time (``cluster-cts-2``)
* the cluster's slow and fast Liberty views, wherever a port path meets an
  SRAM
* power and IR drop, which count each SRAM at 3 mW rather than from a view

The SRAMs also have no layout, so the cluster's GDS has empty cells in their
place, and the GDS rule check and LVS do not cover them. They must be
replaced by real memories with all their views before tape-out.

Hand-off
--------

``make handoff`` collects both levels from their final databases into
``build/handoff/``, with ``MANIFEST.txt`` (each file, its level, contents,
source and the source's sha256), ``SHA256SUMS`` and the sessions' logs.
Nothing of it is committed.

============================================  ==========================================================
file                                          contents
============================================  ==========================================================
``edv_tile.gds``, ``edv_cluster.gds``         layout, the cluster's with the tiles merged
``edv_tile.lef``                              tile abstract from ``make edv_tile-abstract``, with M6
                                              open between the straps for the cluster's buses
``edv_cluster.lef``                           cluster abstract by ``write_abstract_lef``, every layer
                                              blocked from x = 0 to 912.864 um and only the pins open
``edv_<level>_slow.lib``, ``_fast.lib``       timing views at SS and FF for both modes
``edv_tile.v``, ``edv_cluster.v``             final netlists
``edv_<level>_slow.spef``, ``_fast.spef``     parasitics of the final databases
``edv_<level>_func.sdc``, ``_shift.sdc``      constraints of both modes
``edv_tile.odb``, ``edv_cluster.odb``         routed databases
``edv_tile_pin_order.csv``                    tile pin table, as below
============================================  ==========================================================

The cluster's Liberty views are written by ``write_timing_model`` in
``flow/handoff/cluster_abstract.tcl``, one corner to an OpenROAD session,
because with several corners loaded the fast view gets the slow corner's
clock to output. They are written from ``edv_cluster_func.sdc`` without its
case analysis on ``scan_en``, since a pin held that way gets no arc in a view.
So ``scan_en`` has setup and hold arcs, and the views time both modes: a
``func`` mode above holds ``scan_en`` at 0 by its own case analysis, and a
``shift`` mode times it to every scan flop and clock gate. The tile's views
(``make edv_tile-abstract``) are written the same way, so the cluster's
``shift`` mode in signoff times ``scan_en`` into each tile. The platform's RC rules hold a single model, so the SPEF of
both corners is one extraction, the same that the flow and signoff write
for every corner. The target fails if an input is missing or if the tile's
abstract is older than the tile's database.

On the databases of ``tile-route-5`` and ``cluster-route-5``, whose sha256
(``df2d3fa0...`` and ``5547a2d6...``) equal those recorded by
``signoff-tile-2`` and ``signoff-cluster-2``, the target took 2 min 27 s with
3 threads and wrote 21 files, 782 MB in all. Most of the time goes to the
two cluster sessions, about a minute each.

Tile pin order
--------------

``doc/tile_pin_order.csv`` lists every signal pin of the tile with its
interface group, direction, edge, layer, position and order along the edge.
It is generated by ``make pin-order`` (``scripts/pin_order.py``) from the
routed tile of ``tile-route-5``, and ``flow/edv_tile/pins.tcl`` places the
pins. All 467 pins lie on the south edge in the tile's own frame, 0.192 um
apart and alternating between M3 and M5. The north row of the cluster is
placed R0 and the south row mirrored (MX), so both rows face the middle
channel with the same order from west to east. ``VDD`` and ``VSS`` are nine
M6 straps each across the tile.

=======  ====  ==========================================================================
order    pins  ports
=======  ====  ==========================================================================
1-39     39    ``scan_en``, ``scan_in``, ``scan_out``
40-175   136   ``feed_data``, ``feed_valid``, ``feed_kind``, ``feed_slot``, ``feed_index``
176-180  5     ``free_valid``, ``free_row``
181-194  14    ``req_valid``, ``req_row``, ``req_word``, ``req_slot``
195-457  263   ``gather_data``, ``gather_valid``, ``gather_kind``, ``gather_row``, and
               ``clk`` at 234 (x = 46.428 um)
458-459  2     ``req_ack``, ``gather_ack``
460-467  8     ``cfg_checkpoint``, ``tile_enable``, ``tile_reset``
=======  ====  ==========================================================================

The table's group column follows the port name prefix (clock, control,
feeder, release, request, gather, scan), so ``req_ack`` counts as request
and ``gather_ack`` as gather.

What is not signed off
----------------------

The cluster's whole signoff run ended SIGNOFF OPEN (``signoff-cluster-7``).
Its misses are these, and each has a row in ``signoff/pending``.

==============  ==========================================================================  =====================
item            figure                                                                      run
==============  ==========================================================================  =====================
slack           setup -71.5 ps at SS in func, hold -4.4 ps at FF in func and shift          ``signoff-cluster-7``
clocks          port register skew 52.8 ps against 46.9                                     ``signoff-cluster-7``
electrical      30 pins over 0.32 ns of slew at SS                                          ``signoff-cluster-7``
flat timing     fails where the cluster fails, with every tile instance searched            ``make flat-timing``
==============  ==========================================================================  =====================

Routing (no marker), LVS, DRC, the crossings, clock slew and the static
drop pass on ``cluster-eco-4``.

The tile of ``tile-route-7`` passes its whole signoff run with the release
bars, as do its stage balance (110.1 ps), fanout (24), scan shift with the
clones shadowing their originals, and ``make floorplan-final``.
