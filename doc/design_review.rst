Design review
=============

The design was reviewed twice on paper, against concrete failing cases. The
faults of the first review (R1 to R10) were fixed before any RTL was written.
The second review (S1 to S6) found faults in the FIFO, dispatcher, mask queue,
packer, reference buffer and parser rules, which the specification settles.
Three faults of the frozen RTL (F1 to F3) were found later by bench runs and
mended with the specification (``runs/bench-mends.rst``).
Each row names the bench run or flow run that covers it once that run exists
and passes. Bench runs are the ``+test=`` names of ``tb/edv_cluster_tb.sv``,
and flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The column-3 score step ran after the result was captured, so a best
       end at the last column was reported one column early
     - high
     - Stage 0 applies the pending step exactly once, hold pass or not, and
       captures the result beside the ring
     - ``last_column`` (4 and 160 bases, with and without result back-pressure)
   * - R2
     - A segment pinned to one tile filled the reference buffer and left most
       tiles idle
     - high
     - Runs of eight dealt to any enabled tile with a free mask set
     - ``workload`` (64-candidate segments, ``cells_per_tile_cycle`` 513.6
       since the gather change of ``runs/cluster-gather.rst``)
   * - R3
     - Segments of 9 to 15 candidates left slots idle at every segment change
     - high
     - Two mask sets a tile, a set bit in every pass
     - ``workload`` (segments of 8, 9, 12 and 15)
   * - R4
     - Base fetch and ring entry in series with the adder made stage 0 about
       950 ps at SS
     - high
     - Every stage registers the next stage's ``Eq``, stage 7 prepares the
       next pass
     - Routed tile at SS (``runs/tile-route-6.rst``), where the stages'
       worst slacks spread over 102.7 ps against the 120 ps target
       (``make stage-balance``)
   * - R5
     - Checkpoint rows went stale or leaked, and a threshold change judged
       earlier candidates
     - high
     - Configuration barrier, rows allocated at write, checkpoint-present bit,
       range checks
     - ``config`` (windows around the checkpoint column, changes in
       mid-traffic, refused packets)
   * - R6
     - A reset of one domain alone broke the AXI4-Stream rules at both ports
     - high
     - Per-packet publication, realign handshake, ``job_tready`` held through
       the reset pipeline, packet-start flag
     - ``reset_compute`` and ``reset_fabric`` (each reset alone with the port
       stalled and free, in mid-packet, first transfer after the reset), with
       the bench's AXI4-Stream checks
   * - R7
     - Disabling a busy tile froze its slots, and an empty mask hung the
       cluster
     - high
     - The mask only stops dispatch, gates close only when disabled and empty,
       gates open in reset, empty masks refused
     - ``tiles`` and ``config``
   * - R8
     - The centre could not hold the eight SRAMs with pin channels
     - high
     - 256x128 macros upright across the middle channel in back-to-back pairs
     - Cluster placement with legal macros (``runs/cluster-place-3.rst``) and
       ``scripts/check_floorplan.py``. After one detailed routing pass, most
       of the router's markers lie among the cells between the SRAMs
       (``runs/cluster-route-4.rst``), and ``runs/cluster-route-5.rst`` has
       26,141 markers after its one pass. ``runs/cluster-place-6.rst`` spreads
       the centre's cells at a density of 0.35, and
       ``runs/cluster-route-6.rst`` routes the whole cluster to no
       violation after 14 router passes, with signoff's DRC and LVS
       passing on it. The route of the newer clock chains,
       ``runs/cluster-route-9.rst``, keeps 2 markers after 24 passes in the
       west end of the middle channel, among the gather registers' hold
       buffers, and signoff's LVS finds one short there
       (``runs/signoff-cluster-3.rst``). With hold buffers of the kit's
       delay cell, ``runs/cluster-route-11.rst`` routes the changed RTL to
       no marker after 14 passes, and signoff's routing, DRC and LVS pass on
       it (``runs/signoff-cluster-4.rst``)
   * - R9
     - The tile area left out the scan flops
     - medium
     - Tile outline taken from the synthesized area with SDFH counted
     - ``runs/tile-place-2.rst``. The first synthesis needed 19 chains a tile,
       not 18
   * - R10
     - The middle channel and M6 over the tiles were over-committed
     - medium
     - Tile M6 straps at most 15% of the tracks, abstract blocks M6 only on
       them
     - ``scripts/check_floorplan.py`` (7.7% of the M6 tracks). Global route
       left 88 overflowing edges, all on M7 in the rows of the tiles' first
       strap pairs, and no router marker lies over a tile
       (``runs/cluster-route-4.rst``), and ``runs/cluster-route-5.rst``
       left 87. The cause was the tile abstract's M6 obstructions, which took
       the M7 capacity in those rows (``runs/cluster-grt-2.rst``). Without
       them global routing ends with no overflow (``runs/cluster-cts-12.rst``,
       ``runs/cluster-route-6.rst``, ``runs/cluster-grt-5.rst``,
       ``runs/cluster-route-11.rst``), and no router marker of
       ``runs/cluster-route-9.rst`` lies over a tile
   * - S1
     - The FIFO's Gray write pointer jumped several entries at ``tlast``, so
       the read side could see a false count and send unwritten entries
     - high
     - The write side publishes a Gray count of whole packets, which steps by
       one at each ``tlast``
     - Assertions in ``edv_result_fifo`` that both crossing counts change at
       most one bit a cycle, checked in every bench run
   * - S2
     - The dispatcher could not tell where a segment ends, so its last
       candidates waited for ever
     - high
     - A last-candidate flag in header byte 1, and runs of 1 to 15 for the
       flagged remainder
     - ``idle`` (segments of 1, 3 and 9 followed by an idle link)
   * - S3
     - A reused segment index could score candidates against another
       segment's masks
     - high
     - Mask row states (free, open, closing), and held masks marked stale when
       a segment of that index is accepted
     - ``reuse``
   * - S4
     - No rule closed a result packet, so results were stranded or the FIFO
       deadlocked
     - high
     - At most four records a packet, closed after 16 idle cycles
     - ``idle`` and ``drain``
   * - S5
     - Windows of 120 bases or fewer never freed their reference row and lost
       the tag
     - high
     - Every candidate reads all four words, and the result waits for word 3
     - ``short``
   * - S6
     - The packet-start flag had no reset value that worked both at power-up
       and in mid-packet
     - high
     - After a reset the parser discards up to the first ``tlast``, and a
       one-beat flush packet is defined for the source to send
     - ``reset_compute`` (reset between the beats of a candidate whose second
       beat looks like a configuration)
   * - F1
     - ``res_tvalid`` stayed high from the assertion of ``fabric_rst_n`` to
       the next ``fabric_clk`` edge, which could complete a transfer of a
       beat that the reset discards
     - high
     - The port is gated by the fabric reset synchronizer's output, which is
       asserted asynchronously
     - Port checks in every bench run, and ``reset_fabric`` (resets under a
       beat on the port, free and stalled)
   * - F2
     - A segment of 64 went to three tiles in three waves, because a tile
       holding the masks took runs up to its limit of 24
     - medium
     - A held set takes a run only when empty or when it would hold at most
       eight with the run
     - ``tiles`` (64 results within 300 cycles)
   * - F3
     - With every result drained the eight-entry result FIFO held one packet,
       and throughput fell to 375 cells a tile a cycle
     - high
     - Sixteen entries, derived from the crossing loop
     - ``drained`` (at least 486 cells a tile a cycle)
