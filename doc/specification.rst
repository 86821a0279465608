BOWDEN-EDV verifier cluster
===========================

The verifier cluster checks candidate alignments for the long-read mapper. It
takes query segments and candidate reference windows from the chaining cluster,
computes a banded edit distance for each candidate with a Myers bit-vector
engine, and sends the best score, its end column and a checkpoint of the
difference vectors to the traceback cluster. The cluster is built in ASAP7 as
two hardened levels, ``edv_tile`` and ``edv_cluster``, and runs at 1,066 MHz
(0.938 ns) at the SS corner (0.63 V, 100 C).

Ports, packets and records are listed in :doc:`interface`.

Function
--------

Each candidate is scored against one 128-base query segment (m = 128). The
alignment is semi-global. The whole query is aligned, and the alignment may
start and end anywhere in the reference window. Costs are unit (match 0,
mismatch, insertion and deletion 1). Let ``D[i][j]`` be the distance of query
bases 1 to i against the window ending at reference base j, with
``D[i][0] = i`` and ``D[0][j] = 0``. The candidate's result has three parts:

* the best score, which is the least ``D[128][j]`` over the window's columns
  j = 1 to n
* the best end column, which is the lowest j that gives the best score
* the checkpoint, which holds the vertical differences ``D[i][c] - D[i-1][c]``
  for i = 1 to 128 after the checkpoint column c, coded as ``Pv`` (bit
  ``i - 1`` set for +1) and ``Mv`` (bit ``i - 1`` set for -1), and is taken
  only when n is at least c

Scores never exceed 128, so 8 bits hold them. A query or reference N matches
nothing, not even another N.

We compute ``D[128][j]`` column by column with Myers' bit-vector recurrence.
For each reference base, ``Eq`` is the match mask of that base (bit i set where
query base i + 1 equals it, and all zeros for N):

.. code-block:: text

   Xv = Eq | Mv
   Xh = (((Eq & Pv) + Pv) ^ Pv) | Eq
   Ph = Mv | ~(Xh | Pv)
   Mh = Pv & Xh
   score = score + Ph[127] - Mh[127]
   Ph = Ph << 1
   Mh = Mh << 1
   Pv = Mh | ~(Xv | Ph)
   Mv = Ph & Xv

A candidate starts with ``Pv`` all ones, ``Mv`` all zeros and score 128. Free
start means that a zero is shifted into ``Ph`` and ``Mh`` at row 0. The
reference model in ``model/`` computes the same figures both with the
recurrence and with the plain dynamic program, and the two agree on every test
case.

For example, take a query of 128 copies of A and a 160-base window of A. The
score falls by one in each of the first 128 columns, and the best score is 0 at
column 128. A window whose bases 33 to 160 equal the query gives 0 at column
160.

Throughput
~~~~~~~~~~

A tile advances one candidate by four reference columns every cycle, which is
512 cells (4 x 128) a cycle. A 160-base candidate takes 40 passes. With all 13
tiles busy the cluster computes 6,656 cells a cycle, or 0.33 candidates a
cycle at 160 bases (8,192 and 0.4 with 16 tiles).

The testbench measures ``cells_per_tile_cycle`` over the steady window of the
sustained workload. The window runs from the arrival at a quarter of the run's
results to the arrival at three quarters. The cells of the results in it (128
times the window length) are divided by the cycles between those two arrivals
and by ``TILES``. The target is at least 486, which is 95% of 512.

Data flow
---------

.. code-block:: text

   job_* --> parser --+--> mask builder --> mask queue (2 x 64x256) --+
                      |                                              |
                      +--> reference buffer (4 x 256x128) <-- bank --+--> dispatcher
                      |         ^ requests            | words        |
                      |         |                     v              v
                      |    request chains <---- 13 tiles <---- 4 quadrant feeders
                      |                             |
                      |                       gather chains
                      |                             v
                      +--> configuration    checkpoint store (2 x 256x128)
                                                    v
                                             result packer --> result FIFO --> res_*

Job parser
~~~~~~~~~~

Beats enter through a two-entry skid buffer, so ``job_tready`` comes from a
register. The parser keeps a packet-start flag that only ``job_tlast`` moves,
so a beat that follows a beat without ``job_tlast`` is never read as a header.
After every compute reset the flag is in the discard state, and the parser
discards every beat up to the first ``job_tlast`` without counting it. This is
why the source sends a flush after a reset.

A packet that breaks a rule in :doc:`interface` is dropped up to its
``job_tlast`` and the dropped-packet count goes up by one. A candidate beat 0
is written to its reference row at once, so a candidate that is dropped on beat
1 simply releases its row.

A configuration packet waits until the in-flight count is zero. The count goes
up when a candidate's second beat is accepted and down when the packer judges a
result. Then the new threshold, default length, checkpoint column and tile mask
are applied together, one cycle after the parser has seen the good packet at
the head with a count of zero. That cycle sets a register which alone applies
the values, so the field checks are kept off the enables of the configuration
registers. The checkpoint column goes to every tile as ``cfg_checkpoint`` in
units of 4 bases. The threshold stays in the packer.

The parser resolves a candidate's window length field of 0 to the configured
default before it writes header byte 0, so the tiles always see a length of 1
to 40.

Mask builder and mask queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder holds beat 0 of a segment and, with beat 1, forms the four 128-bit
masks and writes them into row ``index`` of both ``edv_sram_64x256``. The first
holds A in bits 127 to 0 and C in 255 to 128, and the second holds G and T
likewise. Each row has a state:

===========  ==============================================================
state        meaning
===========  ==============================================================
free         no segment
open         masks written, candidates of this segment accepted
closing      the last candidate accepted, runs still to be dealt
===========  ==============================================================

A segment packet waits for a free row. A candidate needs an open row, and its
last flag moves the row to closing. The row is free again once the last run of
the segment has been dealt and the masks for that run have been read. So a
reused index can never give a tile another segment's masks.

Reference buffer
~~~~~~~~~~~~~~~~

The buffer has four ``edv_sram_256x128`` banks. A candidate takes one row in
all four banks, from a free list of 256 rows. Bank k holds header byte k and
bases 40k to 40k + 39. Beat 0 writes banks 0 and 1 and beat 1 writes banks 2
and 3. A write always wins its bank, and reads wait in a queue for each bank
that is served in arrival order. The row is freed when word 3 has been read for
its slot. Every candidate reads all four words, whatever its window, because
the tag is in words 2 and 3.

Each bank sees 0.4 writes and 0.4 reads a cycle at full rate (80% busy), so the
tiles request a word well before they need it (see the next-word buffer).

Dispatcher and feeders
~~~~~~~~~~~~~~~~~~~~~~

Accepted candidates enter a 32-entry dispatch queue in arrival order. The
dispatcher deals them in runs of consecutive candidates of one segment. It
deals a run of eight while at least 16 such candidates are queued, and deals
the rest of a group (1 to 15) as one run once the group is closed by the last
flag or by a candidate of another segment.

For each tile and each of its two mask sets the dispatcher keeps the segment
held and the count of candidates dealt but not yet judged. A run goes to a
tile that holds its segment in a set with room, else to the next enabled tile,
counting round, that has a set with no candidates. A set has room when it is
empty or when it would hold at most eight candidates with the run. A tile
takes a run only while its count over both sets plus the run stays at most 24,
so its candidate queue (16 entries) never overflows. For example, a segment of
nine goes to one tile as one run, and a segment of 64 goes out in runs of
eight to eight tiles. Eight candidates a segment are needed for full
throughput, not for correct results. When the tile does not hold the masks, the
dispatcher reads the mask row and sends the four mask words before the
assignments. The count of a set falls when the tile's result for it reaches
the packer, and a set with a zero count can be reloaded. No pass in the tile
uses a set then, because every candidate of that set has left the tile.

Four feeders, one per quadrant of the tiles (west-north, west-south,
east-north, east-south, up to four tiles each), carry a 128-bit word and its
sideband one word a cycle from the centre, through register stages in the
channel, to their tiles. Each feeder takes words from a 4 x 4 crossbar behind
the banks and from the dispatcher. Checkpoint row releases ride on the feeder
beside the word, so they never wait for it.

Two request chains, west and east, bring word requests from the tiles to the
bank queues, and two gather chains bring checkpoints and result records to
the checkpoint store. A chain is a line of registers, one place for each
column of tiles, that moves every cycle. A tile puts its item into an empty
place, and the item from upstream goes first. The centre opens a chain only
while its queues have room for every item that can still be in it, so a chain
never stalls.

A checkpoint goes as two parts in consecutive cycles, so it may start only when
the place upstream will be empty in the next cycle, when the second part
enters. Neighbouring places start checkpoints on opposite cycles, so in that
cycle the upstream place can take only a single item or a second part, and the
check never waits for that place's own checkpoint choice. No insertion
decision depends on more than two places.

The gather chains register the checkpoint store's open flag again at every
place, because the flag would otherwise cross the whole side in one cycle. A
place can then still insert a record in the cycle after the flag falls, so the
store's open rule allows for one record more than a direct flag would (see the
checkpoint store below).

Tile
~~~~

A tile is an eight-slot Myers engine. Slot state circulates through an
eight-stage ring, so one pass enters every cycle and a pass takes exactly
eight cycles. A pass advances one slot by four reference columns.

The 128-bit additions are split at bit 64 with the carry registered. Column c
of a pass takes stages 2c and 2c + 1. The low half (bits 63 to 0) is computed
in stage 2c, and the high half, with the registered carry and bit 63 of the low
half's ``Ph`` and ``Mh``, in stage 2c + 1. Each stage also selects and
registers the 64-bit ``Eq`` half that the next stage needs, so every addition
starts from flip-flops and the mask select runs beside the adder, not in front
of it.

=====  =====================================================================
stage  work
=====  =====================================================================
0      column 3 score update of the slot's previous pass (applied exactly
       once, hold pass or not), result capture into the result register
       beside the ring, column 0 low
1      column 0 high
2      column 1 low, column 0 score
3      column 1 high
4      column 2 low, column 1 score
5      column 2 high
6      column 3 low, column 2 score, and for the slot whose turn is next
       the base fetch, the reads of its state and the checks on its pass
       index (final pass, word swap, checkpoint due)
7      column 3 high, checkpoint capture, word request, and for the slot's
       next pass the word choice, entry or hold choice and column 0's ``Eq``
=====  =====================================================================

A slot's pass index is known while its pass is in stage 6, so stage 6 registers
the checks that depend only on the index, the slot's state bits (bound
candidate, next word present, header complete, both sets) and the next four
bases of both words. Apart from an arriving word, a slot's state changes only
in its own turn, and a word that arrives during the fetch is added to the
registered state and bases, so they always equal what stage 7 would read. Stage
7 then decides from flip-flops, which keeps the slot-number multiplexers and
the length compare out of the entry choice and out of column 0's ``Eq`` select.

Each score step updates the best score when the new score is lower, so the
lowest column wins a tie. A new candidate starts its best score at 255, so its
first column always sets it.

A slot holds a current word and a next word of 120 bases and a header byte
each, beside the ring, so a request has about 80 cycles (ten passes) to be
answered. When a slot starts word k it requests word k + 1, and when it starts
word 3 it requests word 0 of the next candidate from the tile's queue. A slot
whose window ends within a word still takes the remaining words for their
header bytes, and keeps its result until word 3 has arrived.

No pass stalls the ring. A slot whose next word has not arrived, or whose
checkpoint has no free row or buffer, goes round unchanged (a hold pass). The
check is made in stage 7 before the pass enters, and the checkpoint row and
buffer are reserved then. After a candidate's final pass, the slot's next turn
applies the pending column-3 score step in stage 0 and captures the result
into the result register if that register is free and word 3 has arrived.
Otherwise the turn is a hold pass that keeps the final state, with the score
step already applied, and the capture is tried again on the next turn. So the
step is applied exactly once whatever the back-pressure, and a candidate's
checkpoint always leaves the tile before its result.

The tile holds two mask sets, the loaded segment and the next, and each pass
carries a set bit. Each stage registers the next stage's mask choice (set and
base) as a one-hot select in four copies, one for each 16-bit group, so every
select flop drives 16 mask multiplexers. Stage registers are named
``s<stage>_<signal>`` so the stage-balance report can group their endpoints.

Each stage's registers are gated by the slot-valid of the pass in that stage,
and a tile-level gate stops the tile core when ``tile_enable`` is low and the
tile is empty (no slot, no queued candidate, no output item and all 16
checkpoint rows free). Every gate is open while ``tile_reset`` is high. The
input registers and the gate enables run on the free clock, so a word can
arrive at any time.

Checkpoint store and result packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two gather chains meet at the checkpoint store. A checkpoint is written
into row ``16 * tile + local row`` of the two paired ``edv_sram_256x128``
(``Pv`` in the first, ``Mv`` in the second). A result record goes to the
packer's queue with its tile number. Writes win the store, and the packer's
drain reads wait.

Each gather chain has a record queue of 7 entries. The store opens the chain
only while the queue has room for 6 records, the 4 places of a full chain and
the 2 records that can reach the queue in the two cycles between the count that
sets the flag and the insertion that the flag allows at a place. The queue is
therefore open at 0 or 1 records. An assertion in the store checks that the
queue plus the records the chain can still deliver never exceeds 7, counting a
full chain while the places hold a set flag and one place fewer for every cycle
after that.

The packer judges each record against the threshold, decrements the
in-flight count and the dispatcher's set count, and fills the next record of
the open result beat. A record within threshold whose checkpoint was written
has its row read after the result beat, and each such checkpoint becomes one
more beat of the packet. The row is returned to its tile once read, and at
once for a record that is not within threshold. The packer writes whole
packets into the result FIFO, beat by beat, and marks the last.

Result FIFO
~~~~~~~~~~~

Sixteen entries of 257 bits (data and last) in flip-flops, written on ``clk``
and read on ``fabric_clk``. The write side publishes a Gray-coded count of
whole packets, which steps by one at every ``tlast``, through ``edv_sync`` on
each bit. The read side reads entries while its own packet count differs from
the published one, up to and including each ``tlast`` entry. The read entry
pointer goes back to the write side in Gray code for the full check. The
pointers, the packet counts and ``write_free`` are five bits wide. Both
crossing counts step by one, so a skewed sample is either the old or the new
value.

The packer reserves every beat of a packet before it takes a record, and an
entry is free to it again only after the loop below. Each synchronizer is
counted as two whole cycles, which includes the wait for the first edge.

===============================================  =======  ==============
step                                             ``clk``  ``fabric_clk``
===============================================  =======  ==============
last beat written, packet count published        1
count through ``edv_sync``                                2
five beats read, read pointer stepped with each           5
read pointer through ``edv_sync``                2
``write_free`` register                          1
total                                            3.75 ns  8.75 ns
===============================================  =======  ==============

The loop is 12.5 ns, about 13 ``clk`` cycles. At the target of 486 cells a
tile a cycle, the 13 tiles finish 0.31 candidates of 160 bases a cycle. Every
four of them make a five-beat packet (one result beat and four checkpoint
beats), and the port must carry 0.39 beats a cycle, about one packet a loop.
Sixteen entries hold two such packets in flight and the five beats that the
open packet reserves (15 entries). With eight entries a packet would wait a
full loop for the one before it, and the port would carry only about 0.30
beats a cycle.

Resets
------

``rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through ``edv_reset_sync``. Every register then resets synchronously, because
the ASAP7 scan flip-flops have no asynchronous reset. Only the reset
synchronizers use DFFASRHQNx1, and they stay out of the scan chains.

The compute reset reaches the tiles through a reset pipeline of register
stages in the channel and two stages inside each tile. ``job_tready`` is the
AND of the skid buffer's ready and a reset-done register that a matching
chain sets one cycle after the reset has left the farthest tile, and the
asynchronously asserted synchronizer output forces it low at once. In the same
way ``res_tvalid`` is the output register's valid ANDed with the fabric reset
synchronizer's output, which forces it low as soon as ``fabric_rst_n`` is
asserted.

The result FIFO keeps its packets across a compute reset. Its storage and the
published write state (the packet count and the entry pointer at the last
``tlast``) are not cleared by ``rst_n``. After ``rst_n`` alone the write
pointer returns to the last published position, so a part-written packet is
dropped and whole ones still leave. The fabric reset clears the read side
and sets a realign request. The write side, seeing the request through a
synchronizer, clears its pointers and published count and answers with an
acknowledge, and holds the packer until the request has fallen again. The read
side drops its request when it sees the acknowledge and reads nothing until
the acknowledge has fallen. At power-up both resets are asserted, and the same
handshake clears the write side.

Clocks and modes
----------------

==============  ==========  ==========  ===========================================
clock           ``func``    ``shift``   reaches
==============  ==========  ==========  ===========================================
``clk``         0.938 ns    10 ns       tiles, every centre register, SRAM clocks,
                                        the FIFO write side
``fabric_clk``  1.25 ns     10 ns       FIFO read side and the output register
==============  ==========  ==========  ===========================================

The two clocks are asynchronous. Function depends neither on their ratio nor
on either clock stopping outside a reset, and the throughput target holds at
the rated clocks. The only crossings are the FIFO's two Gray pointers, the
realign request and acknowledge, the FIFO entries read under the published
count, and the two resets. In ``shift`` mode ``scan_en`` is 1 and is
timed as an input.

Sizes and margins
-----------------

Stage budget
~~~~~~~~~~~~

A ring stage at SS with LVT flops has 938 ps less 28 ps of setup
uncertainty, about 40 ps of derate (5% of the data path), 81 ps of
clock-to-output (SDFHx1), 25 ps of setup and about 20 ps of skew, which leaves
about 744 ps for logic. A stage's path is the ``Eq`` flop, the 64-bit prefix
add with carry-in, ``Xh``, ``Ph`` and ``Mh``, and the new ``Pv`` and ``Mv``
half. The mask select for the next stage runs beside it from the base and set
flops and ends in the next stage's ``Eq`` register. The stage-balance target
asks that every stage's worst path lies within 120 ps of the worst stage.

Tile size
~~~~~~~~~

The early estimate for the tile was about 6,700 flops and 26,000 cells. The
first synthesis (run ``tile-place-2`` in ``runs/``) gave these figures.

=======================================  ===========
item                                     flops
=======================================  ===========
ring: ``Pv`` and ``Mv`` halves           2,048
ring: next-stage ``Eq`` registers        512
ring: one-hot mask selects and control   605
slot word buffers                        1,872
mask sets (2 x 4 x 128)                  1,024
checkpoint buffer and gather register    512
slot control, queue and requests         831
total                                    7,404
=======================================  ===========

That is 29,780 cells (27,606 without buffers) and 4,295 um2, or 4,835 um2
once the flops are swapped for SDFHx1. Moving stage 7's decisions into stage
6 (run ``tile-stage-balance``) brought the tile to 29,186 cells, 7,442 flops
and 4,244.5 um2, or 4,787.0 um2 with the scan swap. At 58% utilization
that asks for a core of 8,253 um2, which rounds up to whole row pairs and
M3 and M5 track steps as 91.152 x 90.720 um (8,269.3 um2, 57.9% used). With
margins of 1.08 um at the top and bottom and 0.864 um at the sides the die is
92.88 x 92.88 um. The 7,442 flops need 19 scan chains of at
most 392 flops, since 18 chains would hold 414 each, over the limit of 400.

Cluster size
~~~~~~~~~~~~

The synthesis of the top in this release gave 33,609 cells of its own logic,
with 8,372 flops, and the tile gave 29,781 (run ``synth-13`` in ``runs/``). The
early estimate of 16,000 top cells left out the inverters that ASAP7's flops
need (they have only an inverted output) and the width of the data
multiplexers. We set ``TILES`` so that ``TILES`` times the tile's cells plus
the top's cells comes nearest 432,000:

=======  ===========  ===============
TILES    cells        from 432,000
=======  ===========  ===============
12       390,981      -41,019
13       420,762      -11,238
14       450,543      +18,543
=======  ===========  ===============

So ``TILES`` is 13. With the RTL of the freeze the top had 33,982 cells of
its own and the tile 29,186, which made 413,400. The result FIFO's 16
entries bring the top to 38,436 cells and 10,524 scan flops (417,854 cells
in all). They fill 28 chains of 364 or 365 flops on ``clk`` and one of 307
on ``fabric_clk``, so the cluster has 19 x 13 + 29 = 276 scan chains.

==========================  ======================  =====
macro                       size (um)               count
==========================  ======================  =====
fakeram_256x128             16.72 x 84.0            6
fakeram7_64x256             33.25 x 46.8            2
==========================  ======================  =====

RTL freeze
----------

The RTL is frozen from this release on. A later change needs a reason from a
report, a review or a failing test, and is judged by the same runs. The
outlines that follow from the frozen RTL are in the table. Each level's limits
hold its area as a goal, with ``die_area_um2`` at most 8,627 and 193,408 um2.

===============  =====================  ==============  ====================================
level            die (um)               area (um2)      from
===============  =====================  ==============  ====================================
``edv_tile``     92.880 x 92.880        8,626.7         4,787.0 um2 at 58% of the core
``edv_cluster``  913.680 x 211.680      193,407.8       13 tiles, channels and the centre
===============  =====================  ==============  ====================================

Floorplan
---------

.. code-block:: text

                          north edge: job_* pins over the centre
  +--------------------------------------------------------------------------------+
  | T   T   T   T  |  mask queue (2)   parser     |  T   T   T       north row, R0  |
  |                |  ref |ref  ref| ref ckpt|ckpt |                  pins south     |
 W|===== channel: feeders, requests, gather and reset, clock trunk =================|E
  |                |  (pairs back to back)        |                  south row, MX  |
  | .   T   T   T  |  packer   result FIFO        |  T   T   T       pins north     |
  +--------------------------------------------------------------------------------+
                          south edge: res_* pins under the centre

The cluster is a strip of about 5:1 between its two neighbours. With 13
tiles of 92.88 um, seven in the north row and six in the south row, it is
913.68 x 211.68 um (4.3:1), with one tile slot empty at the west end of the
south row (``.`` in the sketch). The tiles sit in two rows, four columns
west of the centre and three east of it. The channels between tile columns are
plain, 8.64 um wide, and the specification holds them to 12 um. The middle
channel between the rows is a logic channel of 23.76 um. It holds the feeder,
chain and reset registers and carries every east-west bus that does not fit
on M6 over the tiles. At 11.88 um the placed cluster overflowed global
routing on 27,000 to 53,000 edges, at 23.76 um on 128 (runs
``cluster-place-4`` and ``cluster-place-5``). The north row is placed R0 with
every tile pin on its south edge, and the south row is mirrored (MX), so the
same pins face north across the middle channel. The pins are ordered along the
edge as the feeder and gather buses run.

The centre, 207.36 um wide, holds all eight SRAMs and most of the top
logic. The six 256x128 macros have all their pins on one vertical edge, so
they stand upright across the middle channel in back-to-back pairs with the
pin edges facing outwards and about 4 um of pin channel each. The two 64x256
macros sit above them near the job pins with about 13 um of pin channel, and
the checkpoint pair is the one nearest the result pins.

East-west buses run in the middle channel and over the tiles on M6, which is
the only east-west layer free over a tile. The tile's M6 straps take at most
15% of its M6 tracks and its abstract blocks M6 only on them, so at least half
of the M6 tracks over each tile row are left to the cluster. Feeders, chains
and the reset pipeline have a register stage at every second tile column,
about 190 um a stage.

Clock tree
----------

``clk`` enters at the west end, runs along the middle channel to the centre,
and from there a balanced tree reaches the tile clock pins and the centre's
registers. The top tree is balanced against the tiles' own insertion delay,
which their timing views carry. SRAM clock pins hang on the register tree, not
on a separate macro tree. They are taken off the clock before the tree is built
and joined afterwards next to the registers that write them
(``flow/edv_cluster/sram_clocks.tcl``). Where most writers sit behind one clock
gate, as in the mask queue and the reference buffer, the SRAM takes the gate's
clock input. Otherwise it takes the register-tree net whose arrival is about
70 ps ahead of its earliest writer at FF, which leaves room for the SRAM's 50 ps
hold time and its own clock buffer under the SDC's 5% derates. ``fabric_clk``
runs to the FIFO's read side and the output registers only. Once the tree is
built the SDC is read again, so that the port budgets count from the tree's
mean arrival, and timing is repaired. Clock wires are estimated on M5 in the
tile and on M7 in the cluster, where global routing keeps the clock on M4 to
M7.

In the tile the tree runs under the tile clock gate and the eight stage
gates, and hold is repaired with a 12 ps margin after the tree and again
after global routing (``HOLD_SLACK_MARGIN``). Flat timing with the routed
tile reads hold inside the tiles 12 ps worse than the tile alone at FF
(``flat-tile-routed``), which sets the margin. The routed parasitics move a
tile path's hold by up to about 7 ps more after the repair at global route
(``tile-route-4``), and the margin does not cover that. After the functional
repair, ``flow/edv_tile/shift_hold.tcl`` repairs hold in the shift mode on
the paths from the scan ports, with a 15 ps margin, in a session of its own
(``flow/common/shift_hold.tcl``). That session also splits the scan nets to
at most 32 loads and holds every other net, since it is timed at the shift
clock. The repair after the tree brings every stage register to 200 ps of
setup slack on placement parasitics, so that the routed stages stay within
the 120 ps balance (102.7 ps on ``tile-route-6``). ``4_clock_tree.rpt`` of each
level lists the arrival at every sink group, written by
``flow/common/clock_report.tcl``. In the first cluster tree
(``cluster-cts-1``) the SRAMs hung on the nearest ungated leaf and were about
280 ps late against their writers at FF. Taking them at their writers
(``cluster-cts-2``) cleared hold at every SRAM input.

Scan
----

Scan is full, with chains of at most 400 flops, each in one clock domain. The
flops are swapped for SDFH by a script after the floorplan and stitched by
location after global placement (``flow/common/scan_stitch.tcl``). Each tile
has 19 chains and the top 24 on ``clk`` and one on ``fabric_clk``, each with
its own ``scan_in`` and ``scan_out`` bit on the west end. A chain covers a
compact region, cut by recursive bisection of the flops' locations, and
leaves through a buffer of its own, so the port's load stays off the last
flop's functional net. The reset synchronizers stay out of the chains, and
no chain ends on a synchronizer's first stage.

After the clock tree each chain is reordered so that its flops follow their
leaf clock nets from the latest mean arrival to the earliest, keeping the
order by location inside a leaf. A chain link then seldom runs from an early
clock to a later one, which would be a hold miss in shift mode. On the tile
this cut the scan links short of hold from 1,380 to 39 before repair (run
``tile-cts-1``).

The tile's flop clones (see fanout below) are not on a chain. Each clone
shadows its original in shift instead. Its SI takes the original's SI through
one buffer for the clone's family, and it shares the original's clock and
scan enable. After every scan load each clone therefore holds its original's
value. The flop before an original on its chain drives the family's SI loads
as well, and they count against the 24-load fanout limit, so an original
whose predecessor can't take them moves behind one that can. The three
largest families (64, 38 and 26 clones) start a chain, where the scan input
port drives them. There are 403 clones against 7,442 scan flops in the tile.

Fanout
------

The specification allows no tile flop more than 24 loads, counted through
buffers and inverters. Before the clock tree, every flop with more loads is
cloned by location (``flow/common/clone_flops.tcl``). Its buffer tree is taken
apart, its sinks are split into groups of at most 24 by bisection, and each
group gets a copy of the flop placed at its centre, with one inverter for the
sinks that need the other polarity. The reset distribution leads, with up to
1,538 loads on one flop before cloning. The step fails if any flop is left
over 24, and the flow checks again after the tree's repair.

Power
-----

Tiles carry power on M1 and M2 rails and M5 and M6 straps, with supply pins on
M6. The cluster joins them from M7 straps and carries power on an M8 and M9
mesh, fed at its M9 block pins. The 3% static drop budget for each rail is
split into 1.0% inside the tile and 2.0% from the cluster's pins to the tile's
pins, because the two drops add. The routed tile's drop of 0.79% (run
``signoff-tile-2``) set the tile's share. Each SRAM is counted at 3 mW.

Signoff's drop analysis draws a tile's current at the centre of each of its
M6 pins. The cluster's M7 straps keep a 10.8 um pitch while the tiles stand
101.52 um apart, so a tile's centre can lie up to 4.7 um from its nearest
strap, and that length of a 0.288 um pin took 10.9 mV of the cluster's
14.2 mV (``cluster-eco-2``). The ECO stage therefore adds a VDD and a VSS
strap on M7 over the centre of every tile that has no strap of each net
within 1.5 um, nine of the 13 (``flow/edv_cluster/tile_straps.tcl``).

The SRAMs' own grids keep a halo of 0.5 um, inside the rows' 0.54 um, because
the core grid places no via in a halo. With a 1.0 um halo the rows beside
each SRAM were fed only from their ends, 35 um apart, and the routed cluster
read 7.58% of drop there (``signoff-cluster-2``).
