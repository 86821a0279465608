cluster-place-2: first placement with 13 tiles (stopped)
========================================================

``make edv_cluster-floorplan edv_cluster-place`` with 8 threads, from the
synthesis and tile abstract of ``synth-13``.

The floorplan built a 1,001.4 x 200.9 um strip (5.0:1) and passed
``scripts/check_floorplan.py``: 13 tiles, north row R0 and south row MX,
ten channels with the widest at 11.88 um, the 256x128 macros upright across
the middle channel in pairs with their pins facing out, every port on its
planned edge. Both modes' constraints matched every name and left no endpoint
unconstrained. The rows hold 8 tiles north and 5 south, where the
specification plans 7 and 6.

Global placement did not converge, and the run was stopped after about 25
minutes:

.. code-block:: text

   [INFO GPL-0018] Movable instances area:       5814.293 um^2
   [INFO GPL-0019] Utilization:                     8.678 %
   [INFO GPL-0059] Movable instances area:      41075.466 um^2 (+0.00%)
         100 |   0.7794 |  1.237771e+06 |   +0.00% |  2.62e-11 |
        1760 |   0.3352 |  1.475333e+06 |   -0.19% |  1.79e-06 |
        2610 |   0.3238 |  1.848466e+07 |   -0.12% |  1.79e-02 |

The routability mode inflated the top's cells from 5,814 to 41,075 um2, about
seven times, and the overflow stalled near 0.32 while the wire length grew
twelvefold. The top's cells have only the centre and the channels to live in,
so the estimated congestion there (the reference banks' read pins and the
256-bit chain stages, as in ``cluster-place-1``) drives the inflation. The
next run should read the congestion map of the floorplan before placement,
keep the routability inflation bounded, and place the chain and feeder
stages into the channel by region rather than leave them to the placer.

No timing was measured on this run.
