cluster-route-3: cluster global route, and a detailed route cut off by the session
==================================================================================

``make edv_cluster-route`` with 10 threads on the tree of ``cluster-cts-2``,
with antenna repair skipped. Global routing took 26.7 minutes in all (10
rip-up rounds, run twice after the clock trunk lost its non-default rule)
and wrote ``5_1_grt.odb`` with 22 overflowing edges:

.. code-block:: text

   M6             3318294        647921           19.53%             1 /  0 /  1
   M7             4434517         46604            1.05%             0 /  1 / 21
   Total         15738329       2148060           13.65%             1 /  1 / 22
   [INFO GRT-0303] Global routing runtime = 00:22:17

Detailed routing on M2 to M7 is far slower than on the tile, and takes 27 GB
at 10 threads. Its first pass went as follows:

.. code-block:: text

   Completing 10% with 1351 violations.    elapsed time = 00:04:10
   Completing 50% with 11572 violations.   elapsed time = 00:22:52
   Completing 80% with 15630 violations.   elapsed time = 00:44:51
   [INFO DRT-0199]   Number of violations = 26476.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      119      0   1102      0   1768      0    446      0     56      0     44      0      5
   Recheck             23      0   3277      0   2562      0   1096      0    460      0    167      0     29
   Short                0      1   2245    112    932     21    456     28    108     40    605      5     16
   eolKeepOut           0      0   6363      0   1072      0    874      0     90      0     78      0      0
   [INFO DRT-0267] cpu time = 10:48:26, elapsed time = 01:08:30, memory = 26084.95 (MB), peak = 28619.62 (MB)

The first pass took 68.5 minutes and left 26,476 violations, twice the
tile's first pass, most of them on M2 and M3. The second pass was at 10% of
the die with 25,415 violations after 6 minutes when the run was stopped, to
free the machine for the release checks, since it could not finish within
the session. There is no ``5_route.odb``; ``5_1_grt.odb`` stays for the
next run. The first pass ran slowest between 60% and 70% and 80%
and 90% of the die's windows (13 and 20 minutes), not yet
matched to a region of the floorplan; the router's marker file, written
every fifth pass, would show it. At this pace a whole detailed route of the
cluster needs about three hours, so the next run should start it first.
