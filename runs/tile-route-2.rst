tile-route-2: tile detailed route at placement density 0.66
===========================================================

``make edv_tile-route`` with 8 threads on the clock-tree database of
``tile-cts-2``, with the layer reserves of ``flow/edv_tile/fastroute.tcl``
read at the route step. Global routing:

.. code-block:: text

   M2              124377         79025           63.54%             0 /  0 /  0
   M3              226454        138980           61.37%             0 /  0 /  0
   M4              229118         85239           37.20%             0 /  0 /  0
   M5              246456         54549           22.13%             0 /  0 /  0
   Total           826405        357793           43.30%             0 /  0 /  0

Detailed routing converges this time, but slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12142.
   [INFO DRT-0199]   Number of violations = 1672.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   Metal Spacing      162     68    267      0     26      0      0
   Recheck              7    176    136      0     22      0      1
   eolKeepOut           0    444     60      0     44      0      0
   [INFO DRT-0267] cpu time = 04:40:59, elapsed time = 00:41:33, memory = 11073.30 (MB), peak = 13332.37 (MB)
       Completing 30% with 1456 violations.

The first pass left 12,142 violations (14,210 at density 0.714) and the
second 1,672 after 42 minutes, against 10,356 at 30% of the
second pass of ``tile-route-1``. The third pass was running at 1,456 when
this release was made, and the run ended with the session, so there is no
routed tile, DRC count of a finished route, GDS or extracted timing yet. At
this pace the route needs another two hours or more; a route started from
this database with more threads is the next step.
