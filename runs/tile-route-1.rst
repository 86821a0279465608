tile-route-1: first detailed route of the tile, stopped
=======================================================

``make edv_tile-route`` with 8 threads on the tile after the stage 7 change,
cloning and the reordered chains. Global routing was clean with the
platform's adjustment of 0.25 on M2 to M5:

.. code-block:: text

   M2              187472         94280           50.29%             0 /  0 /  0
   M3              295888        151599           51.24%             0 /  0 /  0
   M4              226832         62428           27.52%             0 /  0 /  0
   M5              218605         34375           15.72%             0 /  0 /  0
   Total           928797        342682           36.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 260915 um

Detailed routing then took 29 minutes of wall time (3 h 42 min of CPU) for
its first pass and left 14,210 violations, nearly all on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    523      0    217      0     77      0      1
   Metal Spacing      269    296      0    891      0    139      0     49
   Recheck             26   2857      0   2018      0    476      0     49
   Short                0   1301     68    464     11    145     13     31
   eolKeepOut           0   2973      0    731      0    313      0      6

The second pass was at 30% after 12 minutes with 10,356 violations, which
put the whole route several hours out, so the run was stopped. Global
routing had filled M2 and M3 to half while M5 carried 16%, and the cells' pins
sit on M1 and M2, so the lower layers were left with little room for pin
access. The next run keeps larger reserves on the lower layers (0.5 on M2,
0.4 on M3, 0.2 on M4 and 0.1 on M5, ``flow/edv_tile/fastroute.tcl``), so that
more of the wiring goes to M4 and M5. No DRC count, GDS or extracted timing
came from this run.

A second route on the same clock-tree database with those reserves moved the
global wiring up as intended, with no overflow:

.. code-block:: text

   M2              124471         72304           58.09%             0 /  0 /  0
   M3              226454        130875           57.79%             0 /  0 /  0
   M4              229118         83596           36.49%             0 /  0 /  0
   M5              246456         56569           22.95%             0 /  0 /  0

but its first detailed pass went no faster (60% after 15 minutes, 4,071
violations, against 5,009 at that point before), so it was stopped too. The
placement picture shows why: at the placer's target density of 0.714 against
a lower bound of 0.630, the cells crowd the south half of the core and leave
the northern corners empty, so the local density under the router is well
above the tile's 58%. The next run places at 0.66 (``PLACE_DENSITY_LB_ADDON``
0.03), so that the cells cover the whole core.

=====================================  ===============  ================
figure                                 reserves 0.25    reserves by layer
=====================================  ===============  ================
global overflow                        0                0
M2 / M3 global usage                   50% / 51%        58% / 58%
first pass, 60% done                   14 min, 5,009    15 min, 4,071
first pass, whole                      29 min, 14,210   stopped
=====================================  ===============  ================
