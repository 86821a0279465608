cluster-grt-10 to -12: hold buffers of the kit's delay cell
===========================================================

Three tree and global-route steps on copies of one placement, each with 3
threads: ``make edv_cluster-cts``, then ORFS ``do-5_1_grt``. The
placement, ``cluster-place-9``, is ``make edv_cluster-synth
edv_cluster-floorplan edv_cluster-place`` with 8 threads on tile views
written from the tile's tree-step database, so its figures compare with
each other and not with runs on the routed tile's views.

- ``cluster-grt-10``: the scripts as they were, hold buffers of BUFx2.
- ``cluster-grt-11``: ``EDV_HOLD_CELLS=HB4xp67_ASAP7_75t_L``. Every hold
  repair frees the kit's delay cell HB4xp67 for that call only
  (``flow/common/hold_cells.tcl``). In the FF library it gives about 29 ps
  at 0.102 um2, where BUFx2 gives 11 ps at 0.073 um2, and the resizer takes
  the buffer with the most delay per area.
- ``cluster-grt-12``: as ``cluster-grt-11``, with clock repeaters at the
  tree step (``EDV_CLOCK_REPEAT_SLEW=150``, as ``cluster-cts-19``).

Tree step, placement parasitics, setup at SS and hold at FF:

=====================================  ==============  ==============  ==============
figure                                 cluster-grt-10  cluster-grt-11  cluster-grt-12
=====================================  ==============  ==============  ==============
clock nets repeated                    -               -               7
hold by repair call                    -175.24,        -175.24,        -146.89,
                                       -149.63,        -101.48,        -64.52,
                                       -28.97, +10.01  -23.21, +10.01  -13.10, +10.02
hold buffers inserted by those calls   5,753           820             911
setup / hold after the step            -1.09 / +8.50   -2.73 / +10.01  -0.69 / +9.87
hold buffers in the database           9,061           4,325           3,674
of them in x 50-100, y 100-125 um      1,409           498             422
shift hold from the scan ports, after  +12.22          +13.14          +20.07
=====================================  ==============  ==============  ==============

Global-route step, on its parasitics:

=====================================  ==============  ==============  ==============
figure                                 cluster-grt-10  cluster-grt-11  cluster-grt-12
=====================================  ==============  ==============  ==============
setup / hold before the chain step     -205.96 /       -167.27 /       -178.77 /
                                       -154.36         -123.60         -159.70
setup / hold after the chain step      -188.04 /       -164.82 /       -165.87 /
                                       -152.43         -148.96         -137.70
hold repair calls, placement estimate  -159.40 to      -154.56 to      -143.59 to
                                       +10.00 in 3     -14.59 in 4     +10.00 in 2
setup / hold after the repair          -154.17 /       -114.49 /       -170.62 /
                                       -80.17          -50.42          -78.69
hold buffers in the database           21,832          8,166           7,111
of them in x 50-100, y 100-125 um      2,298           694             501
standard cells                         79,876          66,167          65,223
overflow                               0               0               0
step time                              61 min          51 min          56 min
=====================================  ==============  ==============  ==============

Hold buffers are counted as instances named ``hold*``, the resizer's
names. The delay cell takes the hold buffers to 37% of the BUFx2 count
and the west square's to 30%, and the step ends with setup 40 ps better.
The repeaters at the tree step take a further 13% off the buffers but
leave setup 56 ps worse after the repair, into ``u_ref_buffer.request_open[0]``
and an SRAM's address, so they stay off. ``cluster-grt-11``'s worst setup
paths end at ``u_ref_buffer.free_map[*]``. After its chain step the worst
of them (-164.82 ps, from ``u_ref_buffer.order_head[3][0]``) was launched
227 ps after its capture clock, before 84.8 ps of pessimism removal: its
leaf ``clkbuf_leaf_180_clk_regs`` took 179.9 ps behind
``clkbuf_4_9__f_clk_regs``, a level-4 net of 79.9 fF and 18 loads that the
tree step sized on its M7 estimate. Its clock leaf buffers read up to
426 ps of input slew on the global route, which the ECO's clock repeaters
(``cluster-rep-1``) are there to take.

The flow now sets ``EDV_HOLD_CELLS`` for the cluster. The tile's flow does
not set it and is unchanged.
