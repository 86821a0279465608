cluster-place-3: cluster placed with 13 tiles
=============================================

``make edv_cluster-synth edv_cluster-floorplan edv_cluster-place`` with 8
threads, on the tile's abstract from its placed database and the RTL of this
release. Global placement ran with ``GPL_ROUTABILITY_DRIVEN = 0``, because in
``cluster-place-2`` the routability mode inflated the cells sevenfold
without clearing the overflow, which sits in channels that spreading can't
widen. The tile rows now follow the RTL's quadrants (4, 3, 3 and 3 tiles),
seven north and six south, which left one slot empty at the west end of the
south row and shrank the die to 899.4 x 200.9 um (4.5:1).

.. code-block:: text

   Placed timing, ideal clocks, placement parasitics (ps)

   slow  clk        setup     20.6 hold     29.0
   slow  fabric_clk setup    335.4 hold     32.4
   fast  clk        setup    326.5 hold     -7.7
   fast  fabric_clk setup    480.5 hold     15.9

   tns max 0.0

   Global route overflow by region, in routing-grid edges (2 rip-up rounds)
       8874  over tiles west
       3738  middle channel west
       3873  centre
        349  middle channel east
        591  over tiles east

The synthesis gave 33,259 cells of the top's own logic and 8,372 flops; after
placement there are 36,798 standard cells (10,417 buffers and inverters,
3,153 SLVT, 8.6%) and 5,881 um2 of cells. The worst setup path runs from
``u_ckpt_store.gather_open[1]`` to the east gather chain's place register
(15 cells, 316 um of wire): the centre's open flag is broadcast to every
place of the chain. Registering it at each place would take it off the
channel. The fast-corner hold miss is at the mask SRAMs' write data, before
any clock tree or hold repair.

=============  ===============  ===============  ===============
figure         cluster-place-1  cluster-place-2  cluster-place-3
=============  ===============  ===============  ===============
tiles          16               13               13
clk setup WNS  -260.7 ps        not reached      +20.6 ps
overflow       not counted      0.32 (GPL)       27,451 edges
=============  ===============  ===============  ===============

The overflow is the open risk for routing: 130 of the 300 worst nets over
the west tiles are feeder data stages, 83 scan ports and 54 tile outputs.
``scripts/check_floorplan.py`` passes on this database. ``macros.tcl`` was
tidied after this run's floorplan and was not run again. Not run: clock tree,
``scan_en`` buffering, hold repair, detailed routing.

.. image:: pictures/edv_cluster_place.png
