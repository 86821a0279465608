cluster-cts-13 to cluster-cts-16: clock-wire estimate and long last-level clock nets
====================================================================================

On ``cluster-route-9`` the gather registers were clocked about 180 ps after
the register tree's mean, behind a level-4 clock net of 110 um
(``cluster-route-8``), and their hold buffers slowed ``core_reset``'s path
into the same D pins (setup -299.0 ps in ``signoff-cluster-3``). The tree
step had placed ``clkbuf_4_1_0_clk_regs`` at (191.7, 94.5) um, driving 14
leaf buffers between x = 74 and 161 um, all west of it. Two ideas were tried
on one placement, a new synthesis of the RTL with the result FIFO's request
register (work folder ``build/edv_cluster_n``), each through
``make edv_cluster-cts`` at 4 threads and then the flow's global route:

- The tree step's clock-wire estimate. ``cts_prepare.tcl`` estimates clock
  wires as M7. We tried a resistance and capacitance fitted to the global
  route's clock nets (``set_wire_rc -clock -resistance 2.6e-02
  -capacitance 1.77e-01``), so that the SRAM and tile chains are set on the
  delays that the route will give.
- Last-level clock buffers among their sinks
  (``flow/edv_cluster/clock_split.tcl``, ``EDV_CLOCK_SPLIT_REACH``). After
  the tree, a last-level buffer more than the reach from the centre of its
  sinks' bounding box is moved there, and sinks still beyond the reach get a
  copy of the buffer at their centroid, on the same input net.

Two further script changes came with these runs. An SRAM's chain move in
``tc_balance_macro_setup`` is capped so that the side which loses hold slack
keeps at least -100 ps at FF, and the global-route step repairs slew and load
with a 20% margin (signoff read 0.452 ns on the 112 loads of one BUFx10 on
``cluster-route-9``) and legalizes with a displacement of up to 100 um.

Results
-------

Figures are the tree step's on placement parasitics (setup at SS, hold at
FF) and the global-route step's on its own parasitics.

================================  ============  ============  ============  ============
figure                            cts-13        cts-14        cts-15        cts-16
================================  ============  ============  ============  ============
clock-wire estimate               fitted        fitted        M7            M7
clock split reach                 off           60 um         off           60 um
buffers moved / copied            -             3 / 16        -             4 / 13
SRAM chain buffers added          40            -             10            -
setup after repair                -51.5 ps      -30.1 ps      -1.34 ps      -1.67 ps
hold after the tree step          stopped       stopped       +9.64 ps      +8.79 ps
shift hold from scan ports        -             -             +10.78 ps     +12.55 ps
global route: setup / hold        -             -             -173.0 /      -231.1 /
after the chain step                                          -82.2 ps      -93.4 ps
================================  ============  ============  ============  ============

With the fitted estimate the chain step set bank 3 of the ref buffer to 19
buffers (4 on M7), and hold repair could not follow it:
``cluster-cts-13``'s first call stalled at -174.3 ps on
``u_ref_buffer.word_slot[4]/D`` after about 2,890 iterations, and
``cluster-cts-14``'s calls went -186.6, -161.3 and -129.3 ps. Both were
stopped. The hold cap on the chain moves was never reached in either. The
estimate is back on M7.

The split moved ``clkbuf_4_1_0_clk_regs`` from (191.7, 94.5) to
(117.8, 105.7) um and ``clkbuf_4_12_0_clk_regs`` from x = 780.5 to 673.8 um,
among others. At the tree step it changed little. On the global route
``cluster-cts-16`` read setup 86 ps worse than ``cluster-cts-15`` before the
chain step (-231.1 against -145.1 ps). That path was not read.

``cluster-cts-15``'s global-route step first stopped in detailed placement
after the slew repair with margin (489 violations, 531 buffers):

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

on ``wire33095``, a repair buffer over a tile. The legalizer's displacement
limit was raised to 100 um, and the second start was in setup repair at
-54.5 ps after about 1,990 iterations when the machine was stopped.
``cluster-cts-16`` was in its hold repair at -124.7 ps (ref buffer bank 3's
``wd_in``) at the same time. Neither wrote a global-route database, and
none of these runs was routed.
