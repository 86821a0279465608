cluster-route-8: detailed route of cluster-grt-5
==================================================

``do-5_2_route`` with 12 threads on ``cluster-grt-5``'s database in
``build/edv_cluster_r``, started at 22:04 and stopped at 00:23 after its
40th pass, with two markers left since pass 23; no routed database was
written. The router's violation count after each pass:

.. code-block:: text

   30,065  9,099  7,938  3,040  1,956  1,600  1,297  1,154  995  934
   551  356  256  141  77  59  58  58  21  21  13  13  2 (passes 23 to 40)

against ``cluster-route-6``'s 23,132, 3,651, 2,375, 152 and 32 after its
first five passes.

From pass 23 on, two markers stayed, both on M3 in that square: a
spacing marker between ``VSS`` and ``net26136`` at (71.409, 112.303) um and
a short between ``VDD`` and ``net35119`` at (71.511, 112.573) um (router
report after pass 30).

Where the markers lie, from the router's report after pass 5
(``5_route_drc.rpt-5.rpt``, 1,600 markers, counted in 50 um squares):
1,330 in the square from (50, 100) to (100, 150) um, 229 in the one at
(250, 100), 30 at (500, 150), 10 at (650, 100). By type: 691
end-of-line keep-out, 448 shorts, 157 end-of-line spacing, 153 metal
spacing, 116 cut spacing, 24 cut shorts. The first square holds 3,477
cells, 2,915 of them hold buffers (BUFx2), with 114 gather registers of
``gen_side[0]`` and 128 AO32 gates: the hold repair of ``cluster-grt-5``
put about 25 buffers ahead of each gather register there.

Why the gather registers need that much hold delay, from a
``report_checks -format full_clock_expanded`` at FF on ``cluster-grt-5``'s
database with global-route parasitics
(``gen_tile[3].u_tile/gather_data[34]`` to
``gen_side[0].u_gather_chain.place_item[436]/D``): the tile's clock pin
is reached at 370.4 ps (trunk, 31 chain buffers, its own buffer) and
``gather_data`` leaves it at 626.7 ps, while the register's clock comes at
753.4 ps, through the register tree's 14-buffer root delay chain (184.7
ps), four wire repeaters (134.3 ps), 14 levels of BUFx24 and a leaf
buffer, ``clkbuf_leaf_48_clk_regs``, that takes 125.4 ps on its own. The
registers' mean clock arrival under ``clk`` is 571.2 ps at FF
(``cluster-grt-5``), so these gather registers are clocked about 180 ps
after the mean that the tile's chain is set to.

The leaf buffer's 125.4 ps is mostly the wire ahead of it: its driver,
``clkbuf_4_1__f_clk_regs`` at (191.7, 110.2) um, serves 15 sinks spread
from x = 67.4 to 235.6 um, and the leaf buffer stands at (81.5, 113.9) um,
about 110 um away, while the leaf's own 26 registers lie within 15 x 4 um.
The tree step built that net on its M7 estimate, where the same register
reads 525.2 ps at FF against a mean of 473.4 ps (analysis session on the
tree-step database), 52 ps after the mean instead of 180.

Open: the tree built on a clock-wire RC that matches the global route (the
fitted value of ``grt_repair.tcl``), so that such nets get their
repeaters; the tile's clock target set by the slack of its own paths, as the
SRAMs' is, or the gather registers brought towards the mean of the tree;
until then the gather chains' hold buffers crowd the west end of the
middle channel.
