Interface
=========

The cluster has one job input stream on ``clk``, one result output stream on
``fabric_clk``, two clocks, two resets and the scan ports. The tile port is
internal to the cluster, and chip integration sees it as the pins of the
hardened ``edv_tile``.

Cluster ports
-------------

``TILES`` is 13 in this release (see the specification, sizes). The scan width
is ``SCAN_CHAINS = 19 * TILES + 29`` (276 with 13 tiles).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1,066 MHz (0.938 ns)
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 800 MHz (1.25 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute reset, active low, asserted asynchronously
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low, asserted asynchronously
   * - ``job_tdata``
     - in
     - 256
     - ``clk``
     - Job stream data
   * - ``job_tvalid``
     - in
     - 1
     - ``clk``
     - Job stream valid
   * - ``job_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a job packet
   * - ``job_tready``
     - out
     - 1
     - ``clk``
     - Job stream ready, from a register, gated low by the compute reset
   * - ``res_tdata``
     - out
     - 256
     - ``fabric_clk``
     - Result stream data, driven from a register
   * - ``res_tvalid``
     - out
     - 1
     - ``fabric_clk``
     - Result stream valid, from a register, gated low by the fabric reset
   * - ``res_tlast``
     - out
     - 1
     - ``fabric_clk``
     - Last beat of a result packet
   * - ``res_tready``
     - in
     - 1
     - ``fabric_clk``
     - Result stream ready
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode. Shift does not keep
       functional state. Both resets must be applied after shift, before
       functional use
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - Scan chain outputs, one per chain

Scan chain ``19 * t + k`` (k from 0 to 18) runs through tile ``t``. Chains
``19 * TILES`` to ``19 * TILES + 27`` are the cluster's own ``clk`` chains and
chain ``19 * TILES + 28`` is the ``fabric_clk`` chain. Scan flops are inserted
after synthesis, so the RTL ties the cluster's own ``scan_out`` bits low.

Both streams follow the AXI4-Stream rules. ``tvalid`` never depends on
``tready``, and once ``tvalid`` is high, ``tdata`` and ``tlast`` hold until the
beat is taken. ``tkeep`` and ``tstrb`` are not used, so every beat is a whole
256-bit word.

Base code
---------

Bases are coded in three bits, in the query and in the reference alike.

======  =====
code    base
======  =====
0       A
1       C
2       G
3       T
4 to 7  N
======  =====

An N matches nothing. A query N sets no bit in any of the four match masks, and
a reference N selects an all-zero mask.

Job packets
-----------

Bits 1 to 0 of the first beat give the packet type. A packet ends on the beat
with ``job_tlast`` high.

======  ================  =====
type    packet            beats
======  ================  =====
0       flush             1
1       configuration     1
2       segment           2
3       candidate         2
======  ================  =====

Flush
~~~~~

A flush is one beat with ``job_tlast`` high. It carries nothing and is ignored.
After every reset of the compute domain the parser discards all beats up to and
including the first beat with ``job_tlast`` high, so the source must send a
flush (or any packet it is willing to lose) before it configures the cluster or
sends work. A flush is also safe to send at any other time.

Configuration
~~~~~~~~~~~~~

One beat with ``job_tlast`` high.

========  =====  ========================================================  =======
bits      width  field                                                     reset
========  =====  ========================================================  =======
1:0       2      type, 1
9:2       8      error threshold, in edits                                 16
15:10     6      default window length, in units of 4 bases (1 to 40)      40
23:16     8      checkpoint column, in bases (a multiple of 4, 4 to 160)   96
39:24     16     tile enable mask, bit ``t`` enables tile ``t``            all
255:40    216    reserved, ignored
========  =====  ========================================================  =======

A configuration packet whose length field is 0 or above 40, whose checkpoint
column is not a multiple of 4 in the range 4 to 160, or whose mask enables no
tile below ``TILES`` is refused as a whole when it arrives. The previous values
stay and the packet counts as dropped at once. Bits of the mask at or above
``TILES`` are ignored.

A good configuration packet is a barrier. The parser holds ``job_tready`` low
until every candidate accepted before it has had its result judged by the
result packer, and only then applies the new values. While it waits, the
dispatcher treats every group in its queue as closed, so a configuration sent
inside an open segment can't wait for candidates that have not been sent. The
segment itself stays open, and its later candidates form new runs.

Segment
~~~~~~~

Two beats, ``job_tlast`` high on the second only. The segment holds 128 query
bases.

====  ========  =====  ==================================================
beat  bits      width  field
====  ========  =====  ==================================================
0     1:0       2      type, 2
0     7:2       6      segment index
0     247:8     240    query bases 0 to 79, base ``i`` at bit ``8 + 3i``
0     255:248   8      reserved, ignored
1     143:0     144    query bases 80 to 127, base ``80 + j`` at bit ``3j``
1     255:144   112    reserved, ignored
====  ========  =====  ==================================================

The index names a row of the mask queue. A segment stays open until a
candidate with the last flag is accepted, and a dropped candidate does not
count. A segment with ``job_tlast`` high on its first beat is dropped at once.
Any other segment whose row is still in use by an earlier segment with the same
index waits on its first beat, with ``job_tready`` low, until that row is free,
and only then is its second beat checked. A segment sent on the index of an
open segment therefore waits until a compute reset, and the source must not
send one. When a segment is accepted, every tile's copy of the masks of that
index is marked stale, so new runs of the new segment always load fresh masks.

Candidate
~~~~~~~~~

Two beats, ``job_tlast`` high on the second only. Each beat is two 128-bit
bank words, and each bank word is one header byte and 40 reference bases.

====  ========  ==========================================================
beat  bits      contents
====  ========  ==========================================================
0     7:0       header byte 0
0     127:8     reference bases 0 to 39, base ``i`` at bit ``8 + 3i``
0     135:128   header byte 1
0     255:136   reference bases 40 to 79, base ``40 + i`` at bit ``136 + 3i``
1     7:0       header byte 2
1     127:8     reference bases 80 to 119, base ``80 + i`` at bit ``8 + 3i``
1     135:128   header byte 3
1     255:136   reference bases 120 to 159, base ``120 + i`` at bit ``136 + 3i``
====  ========  ==========================================================

=======  ====  ==============================================================
byte     bits  field
=======  ====  ==============================================================
0        1:0   type, 3
0        7:2   window length in units of 4 bases, 1 to 40, or 0 for the
               configured default
1        5:0   segment index
1        6     last candidate of its segment
1        7     reserved, ignored
2        7:0   candidate tag, bits 7 to 0
3        7:0   candidate tag, bits 15 to 8
=======  ====  ==============================================================

Bases beyond the window are not read. The last candidate of every segment must
carry the last flag, because runs are only closed by that flag or by a change
of segment index (see the specification, dispatcher).

Dropped packets
~~~~~~~~~~~~~~~

A packet is dropped, and counted once, in these cases:

* its first beat has type 0 or 1 and ``job_tlast`` low (the parser then
  discards up to the next ``job_tlast``)
* it is a configuration packet that is refused (see above)
* it is a segment or candidate packet with ``job_tlast`` high on its first beat
* it is a segment or candidate packet with ``job_tlast`` low on its second beat
  (the parser discards up to the next ``job_tlast``)
* it is a candidate with a window length field above 40
* it is a candidate whose segment index names no open segment, because no
  segment packet of that index has been accepted since the row was last freed
  or because the last candidate of that segment has already been accepted

A packet is counted at the end of the cycle after the parser reads the beat
that breaks the rule. That is the first beat in every case except a second beat
with ``job_tlast`` low. A candidate dropped on its second beat leaves no trace
beyond the count. The count is 15 bits wide, wraps, and is reported in every
result record.

Result packets
--------------

Every result packet starts with one result beat of four 64-bit records and is
followed by one checkpoint beat for each record whose checkpoint is drained, in
record order. ``res_tlast`` marks the last beat, so a packet is one to five
beats long. The packer closes a packet when it holds four records, or when it
holds at least one record and no new result has reached it for 16 ``clk``
cycles. Unused records of a closed packet have their valid bit low and all
other bits zero.

Record ``r`` of the result beat is at bits ``64r + 63`` to ``64r``.

======  =====  ============================================================
bits    width  field
======  =====  ============================================================
15:0    16     candidate tag
23:16   8      best score, the least edit distance over the end columns
31:24   8      best end column, 1 to 160, the lowest column on a tie
37:32   6      segment index
38      1      within threshold, best score at most the threshold
39      1      a checkpoint beat for this record follows in this packet
47:40   8      checkpoint column in bases when bit 39 is set, else 0
62:48   15     dropped-packet count when the record was packed
63      1      record valid
======  =====  ============================================================

A checkpoint beat holds the vertical difference vectors after the checkpoint
column: ``Pv`` in bits 127 to 0 and ``Mv`` in bits 255 to 128, bit ``i`` for
query row ``i + 1``. It is drained only for a candidate within threshold whose
window reaches the checkpoint column. A window shorter than the checkpoint
column takes no checkpoint.

Results leave in the order in which the candidates finish, which is free. The
tag is the only link between a candidate and its result.

Resets
------

================  ==================================================================
reset             effect
================  ==================================================================
``rst_n``         Clears the whole compute domain, tiles included, with every clock
                  gate open. ``job_tready`` falls as soon as ``rst_n`` is asserted
                  and rises only after the reset has been released in the farthest
                  tile, no earlier than the eighth rising ``clk`` edge after
                  ``rst_n`` rises.
                  Work in the compute domain is lost. Result packets already
                  published to the result FIFO still leave whole on the result
                  port, and a packet being written is discarded.
``fabric_rst_n``  Clears the read side of the result FIFO and the output register.
                  ``res_tvalid`` is low from the assertion of ``fabric_rst_n``,
                  at power-up as well, until a whole packet is published after
                  the release. Packets in the FIFO are discarded,
                  and so is a packet that the packer is writing when the write
                  side sees the realign request. The packer holds its beats until
                  the two sides of the FIFO have realigned, so no result that has
                  not yet been written into the FIFO is lost.
both              The state after power-up. The FIFO starts empty.
================  ==================================================================

Each reset must be held for at least 16 cycles of its clock, with the clock
running, because most registers are cleared synchronously behind the reset
synchronizers and some take their first known value from a register that is.
The four-state simulation holds both resets for exactly that long. After
either reset ends, the first beat can be offered in the first cycle. The
job port takes it as soon as ``job_tready`` is high, and the result port shows
``res_tvalid`` as soon as a whole packet is published. A compute reset also
restores the configuration to its reset values.

Shared resources
----------------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - Reference bank, write against read
     - The write from the parser wins. The read waits in its bank queue.
   * - Reference bank queue
     - Requests are read in arrival order for each bank.
   * - Mask queue row, segment write against mask reads
     - A segment waits for its row until the last run of the previous segment
       of that index has been dealt and its masks read.
   * - Mask queue, write against read in one cycle
     - The write wins. The read waits.
   * - Quadrant feeder, bank words against dispatcher messages
     - One word a cycle. The order between sources is free, and each source's
       words to one tile stay in order.
   * - Gather chain, upstream item against a tile's item
     - The upstream item goes first. A tile inserts into an empty place.
   * - Checkpoint store, gather write against drain read
     - The write wins. The drain waits.
   * - Result order
     - Free, in the order the packer receives results.
   * - Dispatcher, choice of tile
     - A tile that holds the run's masks in a set with room, else the next
       enabled tile with a free set, counting round from the last tile
       chosen. A set has room when it is empty or when, with the run, it would
       hold at most eight candidates not yet judged.

Tile ports
----------

``edv_tile`` is a hardened block. Every output comes straight from a
register, and every input except ``clk``, ``scan_en``, ``req_ack`` and
``gather_ack`` goes into a register before any logic. The two acknowledges
drive the load enables of the output registers, because the handshake below
lets the tile load its next item in the cycle of the acknowledge, and
``scan_en`` drives the clock gates' test enables.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Compute clock
   * - ``tile_reset``
     - in
     - 1
     - Synchronous reset, active high, from the cluster's reset pipeline
   * - ``tile_enable``
     - in
     - 1
     - Tile enabled for dispatch. With it low and the tile empty, the tile
       clock gate closes
   * - ``cfg_checkpoint``
     - in
     - 6
     - Checkpoint column in units of 4 bases, 1 to 40. Changes only while the
       tile holds no candidate
   * - ``feed_valid``
     - in
     - 1
     - Feeder word valid, for one cycle a word
   * - ``feed_kind``
     - in
     - 2
     - 0 reference word, 1 mask word, 2 candidate assignment, 3 ignored
   * - ``feed_slot``
     - in
     - 3
     - Slot of a reference word. Bit 0 is the mask set of a mask word
   * - ``feed_index``
     - in
     - 2
     - Word number of a reference word (0 to 3). Mask of a mask word (A, C, G, T)
   * - ``feed_data``
     - in
     - 128
     - Bank word, mask, or assignment (bits 7 to 0 reference row, bit 8 mask set)
   * - ``free_valid``
     - in
     - 1
     - A checkpoint row of this tile is free again, for one cycle
   * - ``free_row``
     - in
     - 4
     - The local checkpoint row
   * - ``req_valid``
     - out
     - 1
     - Word request valid, held until acknowledged
   * - ``req_row``
     - out
     - 8
     - Reference buffer row
   * - ``req_word``
     - out
     - 2
     - Word number, which is also the bank
   * - ``req_slot``
     - out
     - 3
     - Slot that takes the word
   * - ``req_ack``
     - in
     - 1
     - Request taken, one cycle, in the cycle after the cluster took it
   * - ``gather_valid``
     - out
     - 1
     - Gather item valid, held until acknowledged
   * - ``gather_kind``
     - out
     - 1
     - 0 checkpoint, 1 result record
   * - ``gather_row``
     - out
     - 4
     - Local checkpoint row of a checkpoint
   * - ``gather_data``
     - out
     - 256
     - Checkpoint (``Pv`` in 127 to 0, ``Mv`` in 255 to 128) or result record
       in bits 63 to 0
   * - ``gather_ack``
     - in
     - 1
     - Item taken, one cycle, in the cycle after the cluster took it
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 19
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 19
     - Scan chain outputs, tied low in the RTL

Request and gather handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``req_*`` and ``gather_*`` use the same handshake. The tile holds ``valid`` and
the fields steady until it sees ``ack``. The cluster takes the item in some
cycle and pulses ``ack`` for exactly one cycle in the next. In the cycle in
which ``ack`` is high, the cluster must not take the item again, and the tile
loads its next item or drops ``valid`` at the end of that cycle. So one item
can pass every two cycles.

The tile sends its result record in ``gather_data[63:0]``.

======  =====  =============================================================
bits    width  field
======  =====  =============================================================
15:0    16     candidate tag
23:16   8      best score
31:24   8      best end column
37:32   6      segment index
38      1      a checkpoint was written for this candidate
39      1      mask set of the candidate
43:40   4      local checkpoint row, when bit 38 is set
63:44   20     zero
======  =====  =============================================================

The cluster adds the tile number to the local row, so the checkpoint store row
is ``16 * tile + local row``. A tile owns 16 rows and allocates them itself. The
cluster returns a row on ``free_*`` once the checkpoint has been drained, or at
once when the result is not within threshold.

A word request is answered by exactly one feeder word of kind 0 with the same
slot and word number. A tile has at most one request outstanding for each slot.
