signoff-cts: whole signoff runs on the clock-tree databases
===========================================================

``signoff run signoff/edv_tile.toml -D stage=4_cts`` (3 threads) and
``signoff run signoff/edv_cluster.toml -D stage=4_cts`` (4 threads), on the
databases of ``tile-cts-2`` and ``cluster-cts-1``, since neither level was
routed. Every check ran once; those that need routed nets or a GDS stopped
with an error, as they must.

.. code-block:: text

   SIGNOFF FAIL edv_cluster (not signed off): 12 passed; failed: gatesim, crossings, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults
   PASS  equiv        6 of 6 items passed, 221 s
           note: compared only with scan_en = 0
   FAIL  gatesim      0 of 22 items passed, 686 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: edv_tile_datapath.sv:936: Assertion failed in edv_cluster_tb.dut.u_gen_tile[0].u_tile.datapath: pass of slot 3 came back after 1 cycles
   FAIL  grid         6 of 7 items passed, 242 s
           fail pins: 3276 supply pins are on no net of their kind (global_connect ties cells that were added late)
   FAIL  crossings    3 of 5 items passed, 452 s
           fail unlisted/func: 2369 crossings with no [[crossing]] entry

   SIGNOFF FAIL edv_tile (not signed off): 11 passed; failed: gatesim, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 1618 s
   FAIL  gatesim      0 of 22 items passed, 1305 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: edv_cluster.sv:475: Assertion failed in edv_cluster_tb.dut.unnamedblk3.unnamedblk4: 'assert' failed.

What they showed:

- Equivalence holds at both levels on the clock-tree netlists, the tile's
  403 flop clones included.
- Gate-level simulation stopped at time 0 at both levels, on an immediate
  assertion in the other level's RTL, evaluated while the netlist's state is
  still unknown. The bench now holds the design's assertions off until both
  resets have been applied and released once. ``--only gatesim`` on the
  cluster's database then gave ``22 of 23 items passed``, the one left being
  the pending row that no longer has a failure under it, and the tile's the
  same. An assertion still
  fires after reset when the checkpoint store's old open room is put back.
- The cluster's crossings were unlisted: the FIFO's synchronizers, its words
  read under the published count, the scan inputs into the tiles in
  functional mode and both resets in shift mode. Entries for them were added
  to ``signoff/edv_cluster.toml``, and ``--only crossings`` on the same
  database then passed (1 passed).
- Late cells (clock tree and repair buffers) were not tied to the supplies.
  ``global_connect`` now ends both levels' clock-tree hooks; not rerun.

The project's own checks on the same databases: the scan shift simulation
passed at both levels (tile 19 chains, 2,438 bits; cluster all 272 chains
through the 13 tile netlists, 36,118 bits, 39 minutes of simulation), the
four-state simulation passed on both synthesized netlists with both bad
inputs failing, stage balance read 115.2 ps (pass) and fanout 24 (pass) on
the tile.
