cluster-eco-5: a fourth ECO round, with the port registers aligned again
=========================================================================

``make edv_cluster-eco-4`` ran ``flow/common/eco.tcl`` on ``cluster-eco-4``'s
final database with its SPEF at both corners, at the route's 14 threads,
with the third round's settings and ``EDV_ECO_PORT_ALIGN="35 40 6"``, at
commit ``7cb98fe``. Its signoff run, ``signoff-cluster-8``, was stopped after
its timing and clock checks, which read it worse than ``cluster-eco-4``. The
round is not kept: ``make edv_cluster-all`` ends with the third round, and
the build holds ``cluster-eco-4`` again.

Port registers
--------------

``signoff-cluster-7`` read the port-register skew at 52.8 ps against 46.9
(``u_parser.entry_count[0]``, 30 of 521 registers over at SS). The ECO
rounds had moved no port register. This round moves each port register
that lies over 35 ps from its clock's mean arrival, at the fast or the slow
corner, to a leaf net of the same clock gate or root within 40 um whose
sinks sit nearer that mean, at most 6 to a leaf
(``flow/edv_cluster/port_clocks.tcl``).

The mean is taken as the constraints' helper ``clock_arrival::measure``
takes it for the port budgets and signoff's port skew check: over all of the
clock's registers, macros left out, with each arrival the middle of the
early and the late one at each corner. The global-route step's own mean,
the late arrival alone at SS, read 994.8 ps here against signoff's 931.4, and
a mean over the port registers alone 962.9 ps; neither is kept.

Attempts stopped before their route: the first lacked
``flow/edv_cluster/tile_clocks.tcl`` (``tc_fanout_flops``), the next two
took those means, and one at a 20 ps window moved 143 registers, more than
the 46.9 ps limit needs.

The round
---------

What it printed, on its own timing (ps):

==========================================  ==========================================
step                                        result
==========================================  ==========================================
before                                      setup -71.47, hold -4.40, as signoff read
clock repeaters (80 ps at SS)               none
port registers                              759; 264 over 35 ps from the mean (600.3 /
                                            931.4 at FF / SS for ``clk``, 268.1 / 395.4
                                            for ``fabric_clk``); 128 moved
slew                                        23 violations, no cell changed
hold buffers under -20 ps of setup          29; 16 removed, 10 kept for their hold
setup, sizing only                          2,572 endpoints, 57 cells resized, 69 pin
                                            swaps; ends at -52.49 with 82 endpoints short
hold, func                                  44 endpoints from -31.43
                                            (``u_parser.mode[1]/SI``); 36 buffers, ends
                                            at +5.39
hold, shift (scan ports only)               none (+18.40)
legalization                                58,415 unchanged cells locked, 97 placed
new cells, nets routed again                43, 371
==========================================  ==========================================

The slew repair found 23 violations on its own timing and changed no cell.

Its route ended in one attempt with markers by pass of 2,003, 159, 54, 2, 2
and 0, in 6 passes and about 29 minutes (the CI dry run shared the machine
for its first pass), with 1,367,096 um of wire and 762,762 vias. The final
report and GDS were then written again from its database.

.. image:: pictures/edv_cluster_eco5.png
   :width: 700
   :alt: edv_cluster, cluster-eco-5, routed

Signoff
-------

``signoff run signoff/edv_cluster.toml -j 10 --record --out
build/signoff/edv_cluster`` at commit ``7cb98fe`` was stopped after 24
minutes, before its DRC check and its record, once these had ended:

=======================================  ==========================  ==========================
figure                                   signoff-cluster-7           signoff-cluster-8 (stopped)
                                         (cluster-eco-4)             (cluster-eco-5)
=======================================  ==========================  ==========================
setup, func, SS                          -71.5 ps, 2,578 endpoints   -73.9 ps, 2,176 endpoints
hold, SS                                 +20.9 ps                    pass
hold, TT                                 pass                        -0.15 ps, 1 endpoint
hold, FF (func and shift)                -4.4 ps, 3 endpoints        -10.4 ps, 10 endpoints
port-register skew, SS                   52.8 ps, 30 of 521 over     52.8 ps, 21 of 521 over
clock slew, TT (limit 60 ps)             59.0 ps, none over          81.5 ps, 12 pins over
pins over 0.32 ns of slew, SS            30                          30
static drop, routing                     pass                        pass
=======================================  ==========================  ==========================

The worst FF hold path now runs from ``job_tdata[138]`` into
``u_parser.beat[138]/D``, a port register that the round moved, and the
worst port register at SS is ``u_parser.beat[181]``, clocked 52.8 ps before
the mean, on a leaf net that took moved registers. The worst clock slew is
at ``u_core_reset_sync.u_second/CLK``. The likely cause, which was not
traced further: the round timed the leaf nets that gained registers on their
old parasitics, which have no wire to the new sinks, as it times every net
whose pins it changes.

The 30 slew pins are the same in both runs. The worst, ``place18217/A``
(0.592 ns at SS), is on ``net18217``: a BUFx3 at (459, 96) um drives
``hold32282`` at 59 um and ``place18217`` at 118 um through 47.8 fF of
wire. A session on this round's database reads those slews as signoff
does (``report_check_types -max_slew``), but the round's ``repair_design``
warns that it
has no estimated parasitics and uses wire load models (EST-0027), finds 23
violations and changes no cell.
