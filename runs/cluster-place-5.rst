cluster-place-5: 13 tiles of 92.88 um, logic channel and wider centre
=====================================================================

``make edv_cluster-floorplan edv_cluster-place`` with 6 threads on the RTL
with the registered open flag and on the tile's views from its clock-tree
database, with the 23.76 um middle channel and a 207.36 um centre. A first
attempt on a synthesis made before the new tile views existed carried the
old tile size in its database (``Cluster outline: 13 tiles of 93.312 x
93.420 um``) and was run again from the netlist:

.. code-block:: text

   Cluster outline: 13 tiles of 92.880 x 92.880 um, 4 columns west and 3 east, die 913.680 x 211.680 um (4.3:1)
   slow  clk        setup     35.7 hold     30.8
   slow  fabric_clk setup    276.9 hold     31.0
   fast  clk        setup    331.6 hold    -51.2
   fast  fabric_clk setup    447.7 hold     15.5
   Global route overflow by region, in routing-grid edges
         43  centre
         27  middle channel west
         45  over tiles west
          3  over tiles east

=====================  ================  ================  ================
figure                 cluster-place-3   cluster-place-4   cluster-place-5
=====================  ================  ================  ================
middle channel         11.88 um          23.76 um          23.76 um
centre                 190.08 um         190.08 um         207.36 um
die                    899.4 x 200.9     899.4 x 212.8     913.7 x 211.7
clk setup WNS (SS)     +20.6 ps          -90.7 ps          +35.7 ps
overflow (2 rounds)    27,451            4,132             118
=====================  ================  ================  ================

The synthesis gave 34,003 cells with the 13 tiles and 8 SRAMs, so 33,982 of
the top's own. Placed hold at FF is before any tree or repair.
