cluster-cts-10 to cluster-cts-12: hold repair in calls, SRAM clocks by setup, global route without overflow
==========================================================================================================

Both runs are ``make edv_cluster-synth edv_cluster-floorplan edv_cluster-place
edv_cluster-cts`` (6 threads) with the scripts of ``cluster-cts-9``, then the
flow's global route (``do-5_1_grt``, 4 threads). ``cluster-cts-10`` (work
folder ``build/edv_cluster_p``) was built on an abstract of ``tile-route-7``'s
tree-step database while the tile was being routed, so that its tile views
carry placement parasitics (tile insertion 168.9 ps at FF and 280.7 ps at
SS). ``cluster-cts-11`` (``build/edv_cluster``) is built on the abstract of
``tile-route-7``'s final database (218.0 and 342.5 ps). Figures are the
tree step's own, on placement parasitics with clock wires on M7, and the
place report's, at SS for setup and FF for hold.

Two faults of the scripts came out first and are mended:

- The scan chain trace (``next_scan_pin`` in ``flow/common/scan_stitch.tcl``)
  followed only the last buffer on a net. A gather register's output
  ``_06992_`` drove a functional buffer and the buffer towards the next SI,
  and the trace stopped: ``scan_reorder: chain 268 ends at net _06992_``.
  It now searches every buffer branch.
- A second call of ``tc_delay_register_tree`` named its buffers as the
  first had, and stopped on ``invalid command name "NULL"``; it now goes on
  from the first call's names. This showed on an abstract of the placed tile
  without a clock tree (tile insertion 799 ps at FF), which is not a usable
  view and was not taken further.

Results
-------

==============================================  =================  =================
figure                                          cluster-cts-10     cluster-cts-11
==============================================  =================  =================
place report: setup, SS, ideal clocks           +47.0 ps           +46.8 ps
place report: hold, FF, ideal clocks            -50.7 ps           -60.7 ps
place report: overflow (centre / west channel)  39 / 11            40 / 6
register-tree root delay buffers                9                  14
port registers outside 35 ps / moved            25 / 25 of 1,215   207 / 102 of 1,304
setup after repair                              +0.71 ps           -31.35 ps (12 endpoints)
hold endpoints at the first call                1,920              2,204
hold, FF, by call                               -98.6 to -47.8     -132.3, -107.3, -31.6, +10.0
hold after detailed placement                   -47.77 ps          +9.28 ps
shift hold from the scan ports, after           +14.55 ps          +13.73 ps
global route overflow                           0                  0
global route wire length                        1,370,232 um       1,376,789 um
global route time                               7.6 min            8.6 min
==============================================  =================  =================

``cluster-cts-10``'s hold repair, one call capped at 2,000 iterations,
stalled on the first SI of a gather chain behind ``scan_in[247]``:

.. code-block:: text

      2620 |       0 |      48 |            0 |    +0.3% | -47.761 | -2706.156 | gen_side[0].u_gather_chain.place_item[488]$_DFF_P_/SI
     final |       0 |     272 |            0 |    +0.3% | -47.761 | -2706.156 | gen_side[0].u_gather_chain.place_item[488]$_DFF_P_/SI

A new session on the database that it wrote mended that path with the first
buffers it tried (three BUFx2 behind the port) and, with a further call,
ended at +10.01 ps with 1,726 buffers and setup unchanged at +0.71 ps. The
worst paths left after the stalled call were the tiles' ``gather_data``
outputs into the gather registers' D pins (195 endpoints near -30 ps): a
tile output reaches a gather register through one AO221, whose other input
carries the select, a path with 10 to 20 ps of setup slack, so the hold
buffer has to go on the tile output's own net, which the new call did.
``cts_repair.tcl`` now calls the hold repair again while a call gains at
least 1 ps, up to four calls; ``cluster-cts-11`` needed three.

Setup
-----

``cluster-cts-11``'s setup repair ended at -31.35 ps on the chip enable of
the ref buffer's bank 3:

.. code-block:: text

   Startpoint: u_dispatcher.mask_tile[3]$_SDFFE_PP0P_
   Endpoint: u_ref_buffer.gen_bank[3].u_sram.u_ram
                         928.1  928.1   clock network delay (propagated)
                         ...
                               1659.8   data arrival time
                         712.2 1650.2   clock network delay (propagated)
                          56.3 1678.5   clock reconvergence pessimism
                         -50.0 1628.5   library setup time
                               -31.4   slack (VIOLATED)

``tune_tile_clocks`` had set that SRAM's chain to 437.7 ps at FF and 821.1 ps
at SS against a wanted 423.1 and 822.9 ps, on the partners' mean arrival;
the register that launches the path is clocked about 40 ps after that mean,
and the SRAM's separate branch loses more to the SDC's derates than the
mean suggests. The SRAM's outputs had 452.0 ps of setup slack. The SRAM
chains are now moved by setup slack as well (``tc_balance_macro_setup``),
which is judged in ``cluster-cts-12`` below.

cluster-cts-12
--------------

``make edv_cluster-cts`` (6 threads) on ``cluster-cts-11``'s placement, in
``build/edv_cluster_s``, with ``tc_balance_macro_setup`` in
``cts_repair.tcl``: after the tuning by arrival and with the functional SDC
read, each SRAM's chain is moved by the setup slack on its two sides, to
20 ps where the other side has room, at about 15 ps a BUFx2 at SS. Before
the setup repair the ref buffer's banks read:

.. code-block:: text

   setup round 1: u_ref_buffer.gen_bank\[0\].u_sram.u_ram inputs -2.3 ps, outputs 410.4 ps, chain 3 to 5
   setup round 1: u_ref_buffer.gen_bank\[1\].u_sram.u_ram inputs -18.9 ps, outputs 467.5 ps, chain 3 to 6
   setup round 1: u_ref_buffer.gen_bank\[2\].u_sram.u_ram inputs -48.5 ps, outputs 500.2 ps, chain 3 to 8
   setup round 1: u_ref_buffer.gen_bank\[3\].u_sram.u_ram inputs -135.4 ps, outputs 485.9 ps, chain 3 to 14
   setup round 2: u_ref_buffer.gen_bank\[3\].u_sram.u_ram inputs 73.0 ps, outputs 248.5 ps, chain 14 to 14

The checkpoint store's and mask queue's SRAMs had 190 ps or more on both
sides and kept their chains; 21 buffers were added in all. The setup repair
then found 94 endpoints (against the SRAM inputs before) and ended at
-7.37 ps on a parser clock gate's enable (``u_parser.gen_entry[1].u_gate``);
the three hold calls went from -156.3 to -122.9, -31.6 and +10.0 ps (2,324,
1,081 and 247 endpoints, 4,874 buffers), and the tree step ended at
-2.97 ps setup and +9.28 ps hold. The shift session read setup at +560.0 ps
before its split and ended with hold at +13.73 ps
(43 buffers; worst SE slew 316.2 ps before the scan-net split, 256.0 ps
after). The SRAMs' mean clock arrival at SS went from 837.0 to 887.5 ps,
next to the registers' 889.0 ps.

Detailed routing
----------------

``cluster-cts-10``'s detailed route (4 threads) was stopped at 60% of its
first pass, 45 minutes in, with 11,616 violations counted, when
``cluster-cts-11``'s global route was ready. ``cluster-cts-11``'s own
detailed route (10 threads) was stopped at 60% of its first pass, 20
minutes in, with 11,759 violations counted, for ``cluster-cts-12``, whose
route is recorded in ``cluster-route-6``.
