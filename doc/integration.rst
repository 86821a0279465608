Integration notes
=================

The cluster is one hardened partition, ``edv_cluster``, with 13 hardened
``edv_tile`` instances and eight SRAMs inside. The accelerator places eight
of them in its cluster column, each between the chaining cluster on its north
edge and the traceback cluster on its south edge.

Connections
-----------

=====================  ============  ===================================================
interface              edge          notes
=====================  ============  ===================================================
``job_*``              north         over the centre of the strip, on ``clk``
``res_*``              south         under the centre of the strip, on ``fabric_clk``
clocks and resets      west          ``clk``, ``fabric_clk``, ``rst_n``, ``fabric_rst_n``
scan                   west          ``scan_en``, ``scan_in``, ``scan_out``
supplies               top           ``VDD`` and ``VSS`` as M9 block pins
=====================  ============  ===================================================

Both streams are AXI4-Stream without ``tkeep`` or ``tstrb``. The chaining
cluster must respect ``job_tready`` from the first cycle of a compute reset, and
the traceback cluster sees ``res_tvalid`` low during a fabric reset.

Reset sequence
--------------

The two resets are independent and may be asserted in any order. After a
compute reset, the source sends one flush packet (a single beat of type 0 with
``job_tlast`` high) before anything else, because the parser discards beats
up to the first ``job_tlast`` after a reset. It then sends a configuration
packet if it wants other values than the reset ones. A compute reset also
clears the configuration.

A fabric reset discards the packets in the result FIFO. Results that were
still inside the compute domain are sent once the FIFO has realigned. A
compute reset loses all work inside the compute domain, but whole packets
already in the FIFO still leave.

Timing
------

================  ========  =====================  =================================
port group        clock     budget outside         notes
================  ========  =====================  =================================
``job_*`` in      ``clk``   375 ps input delay     from the mean clock arrival
``job_tready``    ``clk``   375 ps output delay    driven from a register
``res_*`` out     fabric    560 ps output delay    driven from registers
``res_tready``    fabric    560 ps input delay     into a register
``scan_*``        shift     2.0 ns each way        at 100 MHz
================  ========  =====================  =================================

Drivers are taken as BUFx4_ASAP7_75t_R and loads as 5 fF. The SDC for each
mode is in ``constraints/``: ``edv_cluster_func.sdc`` for functional mode and
``edv_cluster_shift.sdc`` for scan shift.

Scan
----

The cluster has 272 chains, each with its own ``scan_in`` and ``scan_out`` bit
on the west end. Bits ``19 * t`` to ``19 * t + 18`` run through tile ``t``,
whose 19 chains hold 391 or 392 flops each; bits 247 to 270 are the top's
chains on ``clk`` (341 flops) and bit 271 its chain on ``fabric_clk`` (293
flops). Every scan flop is an SDFH with only an inverted output, so each
stage inverts: after L shift clocks a chain of L flops returns the bit that
went in, inverted L times. ``scan_en`` is high for the whole shift, which
also opens every clock gate. The order of the flops in each chain is written
by the flow to ``scan_chains.txt`` at placement and changed after the clock
tree, so the netlist is the reference for pattern generation. The tile's flop
clones are not on a chain and load D in every capture cycle.

Views
-----

``make`` builds, for each level, the netlist, the routed database, the GDS,
the SPEF at each corner, the LEF abstract and the Liberty views at the slow
and fast corners. The tile's views are written one corner to a session. SRAM
timing rests on the kit's typical-only fakeram views, so every figure that
depends on it is an estimate.

Tile pin order
--------------

All tile pins lie on one edge (south in the R0 orientation), in the order of
the feeder and gather buses. The order is written by ``flow/edv_tile/pins.tcl``
and listed in ``runs/`` with each placed run.
