cluster-cts-5: the tree on the spread placement, hold at a 25 ps margin
=========================================================================

The tree step of ``cluster-place-6`` (``make edv_cluster-cts`` with
``EDV_CLUSTER_WORK=build/edv_cluster_n``, 6 threads), then global routing.

Tree
----

The first four attempts stopped in the tree step's legalization:

.. code-block:: text

   [INFO DPL-0035]  clkbuf_3_2_2_clk_regs
   [INFO DPL-0035]  clkbuf_3_3_2_clk_regs
   [INFO DPL-0035]  clkbuf_3_2_1_clk_regs
   [INFO DPL-0035]  clkbuf_3_3_1_clk_regs
   [ERROR DPL-0036] Detailed placement failed.

The tree builder had put four trunk buffers at the die's north edge
(y = 210.6 um) over the westmost north tile (x = 355 to 366 um), about 40 um
from the nearest row, beyond the legalizer's default reach of 500 sites and
100 rows. It did so with leaves of 16 sinks and 40 um, with and without level
balancing and with obstruction awareness, and with the stock clustering too,
on M5 and on M7 wire estimates. The soft blockages over the plain channels
did not change it either. ``cts_prepare.tcl`` now lets the tree step's
legalization move cells up to 100 um, and the clustering and M7 estimate are
the stock ones again.

The tree balances as before (``4_clock_tree.rpt``, SS, ps):

.. code-block:: text

   clock        sinks           count    early     mean     late     skew
   clk          registers        8156    516.5    988.9   1045.0    528.5
   clk          tiles              13    312.9    555.1    588.9    276.0
   clk          srams               8    467.6    884.7   1015.3    547.7

Repair
------

Setup after the tree repaired to -3.2 ps on one SRAM chip enable (51
endpoints before, 28 minutes). Hold at the 25 ps margin found 10,312
endpoints short, worst -97.8 ps. The repair gained nothing after about 1,600
of its iterations, and ``-max_iterations 2000`` did not stop it: it ran
10,300 iterations in about 90 minutes and ended with 2,831 buffers:

.. code-block:: text

       10 |        18 |  -97.835 |  -68640.0 | gen_side[0].u_gather_chain.place_item[198]$_DFF_P_/D
     1610 |        69 |  -83.201 |  -21808.7 | gen_side[0].u_gather_chain.place_item[174]$_DFF_P_/D
    10130 |      2698 |  -86.143 |  -22073.3 | gen_side[0].u_gather_chain.place_item[174]$_DFF_P_/D
   worst slack max -1.12
   worst slack min -86.20

The shift session (``flow/common/shift_hold.tcl`` at a 25 ps margin) split
7,686 scan nets and repaired shift hold from -129.0 to -87.1 ps with 127
buffers. It read shift setup at -3.4 ns, from ``scan_en`` into the result
FIFO's SE pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_result_fifo.res_tdata[113]$_DFF_P_ (rising edge-triggered flip-flop clocked by fabric_clk)
   Path Group: path delay
                          938.000  938.000   max_delay
                                  -3337.889   slack (VIOLATED)

The path falls under the shift SDC's crossing bound between the clocks
(one compute period), because ``scan_en`` carries a 2 ns input delay on each
clock. Two fixes were tried in the SDC and judged with ``signoff run --early``
on this build's netlist. A false path through ``scan_en`` between the clocks
left those paths without a bound (``constrained`` fails: "no bound on the
paths to ... SE"), and a bound of one shift period broke the specification's
limit on ``set_max_delay`` (``sdc``: "10 (at most 0.938)"). The SDC is back
as it was, so the miss stays open: the scan enable needs a budget and tree
that reach the other clock's flops within 938 ps. The -5.71 ns of
``signoff-cluster-2`` ran through the same bound, on the chain of slew
buffers that ``cluster-place-6`` replaced by a tree (1.25 ns from the port
to the farthest SE pin on placement parasitics).

Hold
----

The worst hold misses end in the gather chains, whose registers in the
middle channel see tile outputs and the scan inputs. On the routed
``cluster-route-5`` the worst, at FF, ran from ``scan_in[247]`` through one
hold buffer into ``gen_side[0].u_gather_chain.place_item[405]`` SI: the
port's input delay counts from the reference register at the tree's mean
arrival (0.650 ns), while the chain's first flop is clocked about 180 ps
later. These paths take hold buffers freely, but the repair stalls on
endpoints that it can't mend without a setup loss and spends its iterations
there. The hold of the top is open, in ``signoff/pending`` with these figures.

Global route
------------

Global routing (``do-5_1_grt``, no repair, 50 rip-up rounds allowed) had
157 overflowing edges after its first 10 rounds (``congestion-10.rpt``),
against 86 at the same point on ``cluster-route-5``:

=============================================  ========
place                                          overflow
=============================================  ========
over the tiles, vertical, capacity 0           167
middle channel, horizontal                     7
centre, horizontal                             2
=============================================  ========

After 20 rounds (``congestion-20.rpt``) 143 edges were left, 142 of them
vertical over the tiles and one in the middle channel, and none in the
centre, where the place report's own route had left 62. The rest lie in the gcell rows of the tiles' first M6 strap pair
(y = 119.13 um in the north row, 91.77 um in the south row, 2.2 um inside the
pin edges, 93 of them at x = 150 to 200 um), where global routing gives the
vertical layers no capacity at all, on the gather and feeder nets that enter
the tiles' pins. That is the cause found in ``cluster-route-3``, still
unresolved. The route was stopped in its 21st round, and no detailed route was
started.
