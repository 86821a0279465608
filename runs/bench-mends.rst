bench-mends: result port in reset, dispatch of large segments, drained throughput
==================================================================================

Three faults of the frozen cluster RTL were found with bench runs and mended
together. Each has a check in ``tb/edv_cluster_tb.sv`` that fails on the RTL
before the mend and passes after it. All runs are ``make -f tb/sim.mk`` in
Verilator (seed 1), the old RTL taken from the commit before the mend.

``res_tvalid`` in a fabric reset
--------------------------------

``res_tvalid`` was a register cleared synchronously by the fabric reset, so
it stayed high from the assertion of ``fabric_rst_n`` until the next
``fabric_clk`` edge. With ``res_tready`` high that edge completed a transfer
of a beat from a packet that the reset then discarded, and the sink held a
packet without its ``res_tlast``. The port is now the register ANDed with the
inverse of the fabric reset synchronizer's output, which is asserted
asynchronously, as ``job_tready`` is on the compute side.

The bench now samples ``res_tvalid`` 5 ps after every fall of
``fabric_rst_n``, 5 ps before every ``fabric_clk`` edge while it is low, and
at power-up. Fabric resets are asserted at least 50 ps from every clock edge,
and ``reset_fabric`` has two more resets taken under a beat on the port, one
with the port free and one stalled.

.. code-block:: text

   old: ERROR at cycle 3469: res_tvalid 1 just after fabric_rst_n fell
   old: ERROR at cycle 3469: res_tvalid 1 at a fabric_clk edge during the fabric reset, res_tready 0
   old: reset_fabric: BENCH FAIL: 6 errors
   new: reset_fabric: BENCH PASS

A segment of 64 on three tiles
------------------------------

A tile that held the segment's masks took every run of it while its count
over both sets stayed at most 24, so a segment of 64 went to three tiles in
three waves about 320 cycles apart, and ten tiles stayed idle. A held set
now takes a run only when it is empty or when it would hold at most eight
candidates with the run. The ``tiles`` run begins with one segment of 64
after a flush and checks that its results arrive within 300 cycles. A tile
given two runs ends the second 320 cycles (40 passes of 8) after the first.

.. code-block:: text

   old: ERROR at cycle 1196: results arrived over 742 cycles, at most 300 expected
   new: results 0 to 63 arrived over 182 cycles, 300 allowed
   new: tiles: BENCH PASS

Throughput with every result drained
------------------------------------

With eight FIFO entries a five-beat packet (a result beat and four
checkpoint beats) waited for the whole crossing loop of the packet before it,
so the result port carried about 0.30 beats a ``clk`` cycle and the job link
stalled. The FIFO now has 16 entries with five-bit pointers and packet
counts; the specification's Result FIFO section derives the depth from the
loop. The new ``drained`` run streams 1,040 candidates of 160 bases in
segments of 16 with threshold 255, so every record is drained, and checks the
figure over the steady window against the specification's 486.

========================================  =========  =========
figure                                    old RTL    new RTL
========================================  =========  =========
``drained_cells_per_tile_cycle``          375.3      509.8
``cells_per_tile_cycle`` (``workload``)   514.7      514.7
``tiles`` arrival spread of 64 results    742        182
========================================  =========  =========

The 16 entries add 2,056 flops to the top. With chains of at most 400 the
top's ``clk`` flops then need 28 chains instead of 24, so the scan width
grew from ``19 * TILES + 25`` to ``19 * TILES + 29`` (276 ports); the
synthesized top has 10,217 scan flops on ``clk`` in 28 chains of 364 or 365
and 307 on ``fabric_clk``.

The reset allowances of ``reset_fabric`` follow from the 16 entries and the
output register: 13 results with the port stalled and every record drained,
17 with the port free, 68 with one-beat packets. signoff runs at most 12
bench runs, so the reset and dispatch checks went into ``reset_fabric`` and
``tiles`` rather than runs of their own.

Not checked: the spread check cannot count the tiles that took runs, so a
design that spread the 64 over more than eight tiles within 300 cycles would
also pass. The power-up check of ``res_tvalid`` catches the old RTL only from
a start state with ones in the registers (``+verilator+rand+reset+1`` or
``+2``), not from the default start at zero. The 5 ps sampling assumes
zero-delay simulation.

Mutants
-------

``signoff run signoff/edv_cluster.toml --only lock,design,bench,mutants,coverage``
on the mended RTL drew a new set of mutants. Two of them survived the bench
above, so two checks were added (commit ``ea88e79``):

- A slot that never takes a candidate (one tile's ``request_outstanding``
  bit stuck at 1) ends a run of eight in two waves, 320 cycles apart. The
  ``tiles`` run now gives each tile alone a run of eight and checks that its
  results arrive within 160 cycles (38 to 44 on the mended RTL, 303 with
  the fault).
- One row's free-map comparator with bit 5 of the returned row inverted
  frees that row when its partner 32 rows away returns. The ``drain`` run
  now ends with 70 segments of twelve, which use all 256 reference rows
  (150 before), and catches the fault on 17 more rows. On 72 rows it still
  survives (``signoff/pending``, ``mutant_survivors``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 954 s
   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
