cluster-place-6: register names, spread centre, SRAM grid halo and the scan enable tree
========================================================================================

The cluster's whole run on ``cluster-route-5`` (``signoff-cluster-2``) left
four causes that this run addresses before the tree: the RTL comparison found
no partner for 286 RTL registers, the top's cells sat in dense clumps at the
SRAM pin edges, static drop reached 7.58% on VDD, and ``scan_en`` reached its
8,608 loads through a chain of buffers 5.7 ns long. It was built in a work
folder of its own (``EDV_CLUSTER_WORK=build/edv_cluster_n``) on the views of
``tile-route-5``, whose pins and outline ``tile-route-6`` keeps.

Register names
--------------

The unmatched RTL registers were elements of unpacked arrays
(``u_ckpt_store.queue_count[1][*]``, ``u_dispatcher.held_segment[1..25][*]``)
and the netlist's were named after the first element with wider bit indices
(``u_ckpt_store.queue_count[0][0..7]``, ``held_segment[0][0..155]``).
Yosys infers a memory from each array and ``opt_mem_widen`` merges its
words, so the flops of several elements took one name. ``last_tile`` had also
been recoded to 16 one-hot flops by the FSM passes. A synthesis of
``edv_dispatcher`` alone showed both, and showed that mapping the arrays
before the coarse passes and turning off FSM recoding keep every element's
name:

.. code-block:: text

   before: held_segment[0][0] ... held_segment[0][95] held_segment[1][0] ...  last_tile[0] ... last_tile[15]
   after:  held_segment[0][0] ... held_segment[0][5] held_segment[1][0] ...   last_tile[0] ... last_tile[3]

``flow/edv_cluster/synth_names.tcl`` (``SYNTH_CANONICALIZE_TCL``) runs
``proc``, ``memory_collect`` and ``memory_map`` before synthesis, and
``SYNTH_ARGS`` gains ``-nofsm``. The cluster's synthesis now has 34,030 cells
and 8,450 flops (34,003 and 8,481 before), with
``u_ckpt_store.queue_count[1][0..3]`` and ``u_dispatcher.held_segment[1][0..5]``
in the netlist. The RTL comparison itself was not run on this netlist,
because it judges the final one.

Placement
---------

The top's cells take 15% of the centre's free area (4,757 um2 on
``cluster-route-5``'s placement) and 8% of the channels' (1,405 um2), so
``PLACE_DENSITY`` falls from 0.60 to 0.35, and soft blockages keep the placer
out of the plain channels between tile columns. Hard blockages in the SRAM
pin channels were tried first and took 1,872 row-end cells out of their rows
(DPL-0004), so those channels stay soft. The placed layout spreads the
centre's cells between the SRAMs instead of three clumps. Global routing in
``place_report.tcl`` (its own ten rounds) left 82 overflowing edges: 62 in
the centre, horizontal, between the checkpoint pair and the mask SRAMs above
it (x 510 to 530 um, y 110 to 170 um), 17 over the west tiles' pin edges and
3 in the middle channel. Placed setup at SS with ideal clocks is +73.2 ps (worst endpoint of ``3_place_paths.rpt``).

Scan enable
-----------

``flow/edv_cluster/scan_enable.tcl`` gives ``scan_en`` a port buffer (the
floorplan's port buffering skips it, since the SDC holds it at 0) and then
splits the scan nets to at most 32 loads with every other net held
(``flow/common/scan_nets.tcl``): 521 scan nets, 459 buffers in 25 nets.

Power grid
----------

On the routed ``cluster-route-5`` the worst drop lay on the row 0.92 um above
the west reference pair (y = 148.77 um), whose M2 rail had no via stack
between x = 417 and 453 um: the SRAM grid's 1.0 um halo keeps the core grid's
vias out of it, and the row began 0.54 um from the SRAM. The rows at the top
and bottom edges of every SRAM were the same. ``power_grid.tcl`` now gives the
SRAM grids a 0.5 um halo, and the same rail gets a via stack at every M5
strap (VIA45 at y = 148.747 um on the new floorplan). A placed estimate
(``analyze_power_grid`` at TT, 0.2 input activity, placement parasitics,
VDD), worst drop in mV in 20 um bins of the centre:

.. code-block:: text

   before (cluster-route-5's 3_place.odb), 33.6 mV (4.80%) worst
      y    400   420   440   460   480   500   520   540   560   580
    200    0.1   0.5   2.5  29.2  33.6  18.8  20.4   2.6   2.0   0.0
    140    6.3  19.4  19.2  16.9  20.5  26.3  19.1   5.7  26.2  26.0
     60    1.6   1.1   1.6   6.4   7.2   5.3   2.0   1.2   1.6   0.2

   after (this run's 3_place.odb), 8.4 mV (1.19%) worst
    200    0.3   1.7   3.1   4.1   4.1   3.5   3.8   3.3   1.9   1.6
    140    6.5   5.0   8.4   6.4   6.1   2.7   5.2   3.3   2.4   1.8
     60    3.1   1.4   3.7   4.4   4.4   5.8   4.9   1.6   1.6   1.2

This estimate is not signoff's drop, which uses the workload's activity and
the routed wires; it shows where the current lacked paths. Signoff's drop on
a routed database of this grid has not been measured yet.
