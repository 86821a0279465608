cluster-cts-6 to cluster-cts-9: clocks of the tiles and SRAMs by measurement
===========================================================================

The tree step (``make edv_cluster-cts EDV_CLUSTER_WORK=build/edv_cluster_p``,
6 threads) on ``cluster-place-7``'s placement, four times, with the hold
repair at the margin given below. All figures are the tree step's own, on
placement parasitics with clock wires estimated on M7.

Why the clocks were changed
---------------------------

In ``cluster-cts-5`` the tree balanced the tiles' and SRAMs' clock pins as
sinks of their own, so the tiles' pins arrived about 480 ps ahead of the
gather registers at FF, where the tile's own tree adds 190 to 250 ps. Every
tile-to-gather path then missed hold, and the repair stalled on the gather
chain's endpoints. The tiles' and SRAMs' clock pins want an arrival that
follows from the registers they exchange data with, not from the tree's
balance.

Attempts
--------

``cluster-cts-6``
   Tiles on the register tree's nets with tuned delay chains. The register
   tree reaches the east end about 200 ps after the pin at FF, and the west
   tiles' pins came 60 to 115 ps early; setup after the tree read -155 ps.
   Stopped after the tree.

``cluster-cts-7``
   Tiles on a trunk of their own (``build_tile_trunk``: BUFx12f repeaters on
   the middle channel's centre line, y = 105.84 um, one at each tile column
   and at most 150 um apart, 10 repeaters). The east tiles came 70 to 110 ps
   later than wanted, because the register tree starts at the clock port
   with the trunk. Stopped after the tree.

``cluster-cts-8``
   As ``cluster-cts-9`` below, with the hold margin at 25 ps: 9,224
   endpoints short, worst -128.7 ps. At this margin nearly every D and SI
   pin counted, and the repair was stopped.

``cluster-cts-9``
   The scripts as committed: ``flow/edv_cluster/cts_prepare.tcl`` takes the
   SRAM and tile clock pins off the clock before the tree is built and writes
   ``sram_clocks.txt`` and ``tile_clocks.txt``; ``cts_repair.tcl`` attaches
   the SRAMs as before, builds the tile trunk, puts the register tree behind
   a root delay chain (``tc_delay_register_tree``, 14 BUFx2) so that the
   east tiles are not late, and ``tune_tile_clocks`` sets each tile's and
   SRAM's BUFx2 delay chain by measurement: a tile pin to its partner
   registers' mean arrival less the tile's own insertion (219.4 ps at FF and
   343.3 ps at SS, the means of the views' min and max clock tree paths), an
   SRAM pin to its partners' mean arrival less a 40 ps lead. 177 chain
   buffers in all. ``align_port_registers`` (``port_clocks.tcl``: window
   35 ps, reach 40 um, at most 4 moves per leaf) moved 69 of the 1,012 port
   registers to leaf nets nearer their interface's mean; 140 stayed outside
   the window. Hold margin 10 ps (``HOLD_SLACK_MARGIN``; see below).

Results of ``cluster-cts-9``
----------------------------

==============================================  =============================
figure                                          value
==============================================  =============================
tile pins against wanted arrival, FF            about -10 to +40 ps
register tree mean arrival, SS                  about 904 ps
tile pins' mean arrival, SS                     545 ps
setup after the tree, func SS                   +0.7 ps, +2.12 ps after repair
hold at 10 ps margin, func FF, before repair    1,969 endpoints short
hold after repair, func FF                      -68.14 ps (141 buffers)
shift hold, before and after its session        -512 ps to +12.2 ps (56 buffers)
shift setup                                     +560.7 ps
==============================================  =============================

The functional hold repair stalled at -103.2 ps on
``gen_side[*].u_gather_chain.place_item[408]``'s SI before it ended at
-68.14 ps; the stall's cause, the SI paths from the tiles' scan outputs
into the gather chains against the gather registers' clock, has not been
read on this run. The run was not taken to global routing's end: a global
route started on its database was still in its ninth round after 35
minutes when the session ended.

Hold margin
-----------

``HOLD_SLACK_MARGIN`` went from 25 to 10 ps. The 25 ps had been set from a
24.7 ps flat difference between the tile's views and the flat netlist,
which came from the views' driving-cell arcs; with the views written
without driving cells (``abstract.tcl``) the flat loss inside the tiles is
5.0 ps at FF (``flat_timing`` in ``signoff/pending``). At 25 ps nearly every
D and SI pin counted (``cluster-cts-8``).

A separate analysis session on this database read hold -389 ps and setup
-224 ps; it estimated clock wires with the platform's RC, not on M7 as the
tree step does, and its figures are not this run's.
