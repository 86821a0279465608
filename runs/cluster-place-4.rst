cluster-place-4: the middle channel widened to 23.76 um
=======================================================

The first placement with stitched chains and a ``scan_en`` buffer tree
(``make edv_cluster-synth edv_cluster-floorplan edv_cluster-place``, 6
threads) overflowed global routing more than ``cluster-place-3``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1505458        353926           23.51%             7 /  0 / 5452
   M4             1470007        349552           23.78%             8 /  0 / 14897
   M6             2097103        725122           34.58%             7 /  1 / 29568
   M7             2790806         74791            2.68%             1 /  5 / 2772
   Total         11293366       2024357           17.93%            25 / 19 / 52779

Horizontal wires can only use M6 over a tile, so the middle channel carries
the east-west buses and every tile pin. Counting the global-route guides by
area showed M6 heavily used in the channel's rows and nearly empty over the
tiles, and the congested edges over the tiles lie next to the channel. Three
global-route trials on this placement (scratch sessions, 4 threads) did not
move the wires far enough from the channel:

=========================================================  =================
trial                                                      overflow
=========================================================  =================
stock adjustment 0.25 on M2 to M7, 2 rip-up rounds         52,779 edges
M6 and M7 at 0, 2 rounds                                    about 14,000
M6 and M7 at 0, channel's M2, M4 and M6 at 0.6, 4 rounds   37,749, falling
                                                            a few per cent a
                                                            round
=========================================================  =================

The middle channel holds the feeder, chain and reset registers, so it is a
logic channel and not one of the plain channels between tile columns that
the specification holds to 12 um. It was doubled to 23.76 um in a copy of
the same synthesis (``build/chan``), with nothing else changed:

.. code-block:: text

   Global route overflow by region, in routing-grid edges
       3544  centre
        468  middle channel west
        119  over tiles west
          1  over tiles east

==================  ===================  ===================
figure              11.88 um channel     23.76 um channel
==================  ===================  ===================
overflow            52,779 edges         4,132 edges
clk setup WNS (SS)  -88.8 ps             -90.7 ps
die                 899.4 x 200.9 um     899.4 x 212.8 um
==================  ===================  ===================

The remaining overflow sits around the checkpoint SRAM pair in the centre,
so the centre was also widened, from 190.08 to 207.36 um, for the next run;
that combination has not been placed yet. The setup miss is the gather
chain's open flag, which the RTL change after this run registers at every
chain place (``-88.8`` to ``+8.5`` ps at placement on the old channel).
