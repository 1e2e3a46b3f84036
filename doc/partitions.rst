Partition links
===============

The top talks to each bank over four links and to the overflow store over
two. Every partition port is registered inside the partition, and no ready
signal crosses the strip: each sender counts credits, one per free buffer
entry at the receiver. A sender's count is zero after reset. The receiver
grants its whole buffer (the counts are in ``l2p_pkg``) by one pulse a cycle
once its reset and initialization have ended, and later returns one pulse for
every entry that it frees. A sender that has been granted every credit of a
link knows the receiver is initialized. All links run on ``core_clk``. A
credit pulse and a ``valid`` are single-cycle strobes.

Bank ports
----------

=================  ====  =====  =====================================================
port               dir   bits   meaning
=================  ====  =====  =====================================================
core_clk           in    1      core clock
core_rst_n         in    1      synchronous reset, active low, already synchronized
bank_id            in    2      bank number, tied at the top (slot bits 1:0)
rq_valid           in    1      request beat
rq_opcode          in    2      0 lookup, 1 update, 2 evict
rq_line            in    10     line in the bank (slot bits 11:2)
rq_entry           in    3      entry of the line
rq_addr            in    32     new PA of an update
rq_tag             in    8      tag, returned with the response
rq_credit          out   1      one request buffer entry granted or freed (RQ_CREDITS)
rq_hold            out   1      fewer than three park places free: the request port stops
                                (a level, revision 1.1)
rs_valid           out   1      response beat
rs_class           out   1      0 answered from the pipeline, 1 answered after a wait
rs_status          out   3      status code
rs_tag             out   8      tag of the request
rs_data            out   32     PA of a lookup, else zero
rs_credit          in    2      bit 0 frees a pipeline-class entry, bit 1 a waited one
in_valid           in    1      inbound beat (fill beat or overflow answer)
in_kind            in    3      IN_* kind
in_line            in    10     line of a fill beat, echo of the request's line
in_block           in    9      block number of an answer
in_last            in    1      last beat of the message
in_data            in    128    line, half block or PA (bits 31:0)
in_credit          out   1      one fill beat buffer entry granted or freed (FILL_CREDITS)
out_valid          out   1      outbound beat
out_dest           out   1      0 hub (evict beats), 1 overflow store
out_kind           out   3      MSG_* kind
out_line           out   10     line of the slot
out_block          out   9      block number
out_entry          out   3      entry of READ_ENTRY
out_last           out   1      last beat of the message
out_data           out   128    line or half block
out_credit         in    2      bit 0 frees an evict beat entry in the hub (EVICT_CREDITS),
                                bit 1 frees an entry of this bank's spill queue (SPILL_CREDITS)
scan_en            in    1      scan shift enable
scan_in            in    8      scan chain inputs
scan_out           out   8      scan chain outputs
=================  ====  =====  =====================================================

A plain 256-bit block travels as two beats: beat 0 carries PAs 0 to 3 (PA 0
in bits 31:0) and beat 1 carries PAs 4 to 7, with ``*_last`` on beat 1. A
two-beat message takes one credit a beat.

Overflow ports
--------------

=================  ====  =====  =====================================================
port               dir   bits   meaning
=================  ====  =====  =====================================================
core_clk           in    1      core clock
core_rst_n         in    1      synchronous reset, active low, already synchronized
in_valid           in    1      message beat from a bank
in_bank            in    2      sending bank
in_kind            in    3      MSG_* kind (WRITE to SPARE)
in_line            in    10     line of the slot
in_block           in    9      block number (WRITE, READ_ENTRY, READ_BLOCK, FREE)
in_entry           in    3      entry of READ_ENTRY
in_last            in    1      last beat
in_data            in    128    half block
in_credit          out   4      one entry freed in bank k's spill queue (SPILL_CREDITS each)
out_valid          out   1      answer beat
out_bank           out   2      bank that gets the answer
out_kind           out   3      IN_* kind (BLOCK_NUM to SPARE_NONE)
out_line           out   10     echo of the message's line
out_block          out   9      block number
out_last           out   1      last beat
out_data           out   128    half block or PA (bits 31:0)
free_blocks        out   10     blocks free in the allocator, spares held by banks excluded
scan_en            in    1      scan shift enable
scan_in            in    8      scan chain inputs
scan_out           out   8      scan chain outputs
=================  ====  =====  =====================================================

The overflow store has no ready on its answers. A bank sends a message that
is answered only while it holds space for the answer, so every answer is
taken at the bank as it arrives.

Messages to the overflow store
------------------------------

=============  ======  ======================================  ===================
kind           beats   effect                                   answer
=============  ======  ======================================  ===================
WRITE          2       write the block ``out_block``            none
ALLOC_WRITE    2       take a free block, write it              BLOCK_NUM or FULL
READ_ENTRY     1       read PA ``out_entry`` of the block       ENTRY_DATA
READ_BLOCK     1       read the whole block                     BLOCK_DATA, 2 beats
FREE           1       return the block to the allocator        none
SPARE          1       grant a block ahead to the bank          SPARE or SPARE_NONE
=============  ======  ======================================  ===================

The store serves each bank's messages in the order the bank sent them, and
answers a bank in that order. Messages of different banks may be served in
any order, but a block is only ever touched by the bank that owns it: by a
spare grant, a BLOCK_NUM answer, or the slot's storage state.

The store has no initialization, so its grant of SPILL_CREDITS pulses to
each bank arrives within 24 core cycles after its reset ends, and its
``in_credit`` never gives a bank more than SPILL_CREDITS credits in hand.
``in_block`` is read only where the table names it and ``in_entry`` only for
READ_ENTRY. The answers carry these fields:

============  ========================  ====================  =========  ================
answer        ``out_line``              ``out_block``         last       ``out_data``
============  ========================  ====================  =========  ================
BLOCK_NUM     line of the ALLOC_WRITE   the block taken       1          zero
FULL          line of the ALLOC_WRITE   zero                  1          zero
ENTRY_DATA    line of the READ_ENTRY    block of the message  1          the PA in 31:0,
                                                                         zero above
BLOCK_DATA    line of the READ_BLOCK,   block of the message  0, then 1  PAs 0 to 3, then
              on both beats                                              PAs 4 to 7
SPARE         line of the SPARE         the block granted     1          zero
SPARE_NONE    line of the SPARE         zero                  1          zero
============  ========================  ====================  =========  ================

The line is an echo only. The banks do not read it, so a wrong echo shows
nowhere at the engine's ports, and the store's partition testbench checks
it on every answer beat.

Counted fills
-------------

A fill that a bank stores unmapped because its beat was a pointer or
malformed, or because a plain fill found no block, is reported on the
response link as a waited-class beat (``rs_class`` 1) with ``rs_status``
RESET, a code that no bank answer carries, ``rs_tag`` zero and the line in
``rs_data[9:0]``. It takes a waited-class credit like any response. The merge
counts it in FILL_STATUS, latches the slot (line and bank), returns the
credit and never forwards the beat to the response port.

Spine
-----

The top carries the request link north and the other three south. The
westbound chain starts at the overflow store and collects each bank's
outbound beats (evict beats and spill messages) on its way to the hub. The
eastbound chain starts in the hub and carries fill beats, spill messages
turned at the hub, and overflow answers turned at the hub, dropping each beat
at its bank or at the overflow store. Each bank input is therefore fed by one
chain only. Both chains advance every cycle and have two pipeline registers,
stage A at the boundary of bank 0 and bank 1 and stage B at the boundary of
bank 2 and bank 3. Eastbound, bank 0 takes its beats from the hub, banks 1
and 2 from stage A, and bank 3 and the overflow store from stage B.
Westbound, bank 3's beats enter ahead of stage B, bank 2's and bank 1's
between the stages and bank 0's after stage A. The credits and the outboxes'
hold signals cross with one register at the boundary of bank 1 and bank 2,
as on the north spine. A beat enters a chain only into an empty
stage, and every beat in a chain has a reserved buffer entry at its
destination, so the chains never stall.

A bank sends without a ready, so each bank's outbound beats wait in a small
outbox at its chain entry. The outbox passes the bank's credits of each
destination on only while fewer than two beats of that destination are owed
there, and an outbox that has waited 16 cycles makes the outboxes further
east hold back, so no bank starves. The beats of one message keep their
order but may be separated by other senders' beats, so each receiver
assembles messages per sender (the overflow store by ``in_bank``).

The cap bounds the rate of a bank's spill beats, not the occupancy of its
spill queue, because a beat is no longer owed once it has entered the chain.
Each of the two beats that an outbox may owe holds its place for six cycles:
the cycle in which the outbox passes the credit on, its credit register, the
bank's input register, the bank's credit count and send, the bank's out
register, and the outbox buffer, from which the beat enters the chain. A bank
therefore sends at most two beats to the store in any six cycles, a third of
a beat a cycle. The chains deliver them with a fixed latency, and the store's
server takes one beat a cycle, as fast as the eastbound chain can bring the
beats of all banks together. A queue therefore holds more than a beat or two
only while the server withholds its head message: while the second beat of a
two-beat message is still on its way, while the round robin serves other
banks' messages (up to three, of two cycles each), and while a SPARE or
ALLOC_WRITE at its head waits for the allocator's pool, which after the store
has run out receives a freed block about five cycles after its FREE. The
spill-depth harness (``make spill-depth``, probes bound into the queues under
the engine bench) found at most 3 beats in every run of the bench, the
workload included, 2 with bank 0 spilling alone at the highest rate it takes
and 3 with all four banks spilling, and 4 in two other seeds of the exhaust
run (15 and 29), where heads wait for blocks. No run wrote more than two
beats into one queue in six cycles. The credits remain the only bound that
the link guarantees: a head that waits through several refills lets its queue
fill at the cap's rate until the bank's credits run out. With the depth set
to 5 in a copy of the package, bank 3's queue held all 5 beats in the exhaust
run after its SPARE had waited 13 cycles.
