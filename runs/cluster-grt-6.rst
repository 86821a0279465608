cluster-grt-6: SLVT clock chains and tiles balanced by hold slack
===================================================================

``do-5_1_grt`` with ``flow/edv_cluster/grt_repair.tcl`` as changed here (3
threads, 65 minutes), on the same tree-step database as ``cluster-grt-5``
(``cluster-route-7``'s), in ``build/edv_cluster_g``. Two changes:

- The tile and SRAM delay chains are built again of ``BUFx2_ASAP7_75t_SL``
  at their lengths before they are set. On ``cluster-grt-5``'s database at
  SS the LVT chain buffers of ``gen_tile[5]`` took 19.4 to 21.8 ps each
  against 10 ps at FF (``report_checks -format full_clock_expanded`` in an
  analysis session), and in the libraries the SLVT BUFx2 slows by 1.67 to
  1.74 times from FF to SS where the LVT one slows by 1.76 to 1.84.
- ``tc_balance_tile_hold`` moves each tile's chain by half the difference
  between the hold slack into its inputs from registers and out of its
  outputs, as far as setup keeps 20 ps on the side that loses.

Figures from the step's log and an analysis session on its database with
global-route parasitics (``cluster-grt-5`` for comparison):

.. code-block:: text

                                     cluster-grt-6    cluster-grt-5
   chains set by arrival             273 buffers      223 buffers
   SRAM chains by setup slack        +58              +55
   tiles by hold slack               +10 (3 tiles)    -
   after the chains     setup        -127.37 ps       -165.89 ps
                        hold         -204.64 ps       -225.07 ps
   hold buffers inserted             1,825 + 2,699    -
   after the repair     setup        -201.65 ps       -221.53 ps
                        hold         -53.48 ps        -78.55 ps
   setup TNS                         -34,402 ps       -49,963 ps
   endpoints below 0    setup / hold 933 / 424        -
   hold buffers in (50,100)-(100,150) um   2,925      2,915

After the chains the tiles whose chains are longest (25 to 34 buffers)
sit 7 to 31 ps late at SS against their wanted arrival, where
``cluster-grt-5`` had 44 to 85 ps; at FF all tiles are within 18 ps but
``gen_tile[10]`` (+47.7), ``gen_tile[7]`` (+45.9) and ``gen_tile[12]``
(+68.8). The hold balance moved only three tiles: most tiles' outputs
already lacked setup at SS before the hold repair (``gen_tile[5]`` -135.5
ps), so setup kept them where they were.

Worst paths after the repair:

- setup -201.65 ps at SS: ``core_reset`` (clocked at 1,073.9 ps through a
  103.3 ps leaf buffer) through four BUFx2 repeaters of the reset fan-out at
  86.7 to 101.2 ps each, an AND3, a BUFx6f, the AO32 of the gather mux and
  11 hold buffers (315 ps) into ``gen_side[0].u_gather_chain.place_item[450]/D``,
  whose clock comes through ``clkbuf_leaf_48_clk_regs`` (120.3 ps).
- hold -53.48 ps at SS: ``scan_in[100]`` into ``gen_tile[5].u_tile``.

What it decided: the SLVT chains take about 40 to 50 ps off the long-chain
tiles' lateness at SS and 20 ps off the worst setup, but the gather
registers' hold buffers in the west end of the middle channel stay (2,925),
since their cause is the late gather leaf (``cluster-route-8``), which
this step does not change. Not routed. The reset fan-out's BUFx2 repeaters
are the next setup item; ``edv_cluster-eco`` now repairs setup as well.
