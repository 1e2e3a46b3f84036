Design plan
===========

The map engine keeps the logical-to-physical map of an enterprise SSD in
4,096 compressed 128-bit lines, one per slot, each mapping eight consecutive
4 KB pages. It answers lookups and updates from the fabric at up to one
request per fabric cycle (800 M/s), moves lines in and out over a 128-bit
fill and evict port to the DRAM map manager, and keeps lines that no longer
compress as plain 256-bit blocks in an overflow store of 512 blocks. What is
seen at the ports and registers is given in the interface specification. This
document explains how the engine is built, and derives its sizes and margins.

The engine is a 6:1 strip in ASAP7 between the FTL processor cluster (north)
and the DRAM controller (south). It is a top level (``l2p_engine``) with two
hardened partitions: the bank (``l2p_bank``), placed four times, and the
overflow store (``l2p_overflow``). The partition ports and the links between
the levels are fixed in "Partition links".

Units
-----

The top's own logic sits in the hub at the west end of the strip. It holds
the fabric request and response registers, the request FIFO (fabric to core)
and the response FIFO (core to fabric), request steering, the response merge
with one link per bank, the configuration decoder and registers, the fill
and evict interface with the evict buffer, the reset synchronizers, the table
of outstanding tags, and the spine stages between the partitions. The top
answers configuration packets and reserved opcodes itself, and these answers
enter the merge like waited-class responses.

Slot bits 1:0 select the bank and bits 11:2 the line in it, so consecutive
slots go to consecutive banks. A bank holds 1,024 lines in four 256x128
SRAMs, the lookup and update pipeline, the pending-update buffer, two holding
registers, a park queue, a fill buffer and up to ``PUB_DEPTH`` spare block
numbers. The overflow store holds 512 blocks in four SRAMs used as two
256-bit pairs, a 512-bit free map with a two-level find-first allocator, a
spill queue per bank and the read path that returns one PA or a whole block.

Bank pipeline
-------------

A bank issues one access per core cycle at stage 0. Lookups and updates
share the first stages and part ways after the line is read.

=====  ============================================  =================================================
stage  lookup                                        update
=====  ============================================  =================================================
0      slot match in the buffer, SRAM read issue     slot match, SRAM read issue, buffer entry taken
1      line register                                 line register
2      width decode and prefix sums, line class      class known, entry classified
3      extract and mask, forwarded PAs read          eight deltas unpacked into eight PAs
4      add base                                      entry replaced, new minimum found
5      delay                                         eight deltas and width codes
6      delay                                         width prefix sums and 72-bit fit check
7      response sent                                 payload merged, SRAM written, entry freed,
                                                     response sent
=====  ============================================  =================================================

The write at stage 7 is seven cycles after the read at stage 0. Because seven
is odd, in a stream of one update every two cycles each write falls into a
cycle that no update read uses, so the single SRAM port carries both. A
lookup that arrives in a write cycle issues one cycle later.

The bank sends every response from stage 7, lookups included, which carry
their PA down from stage 4. A pipeline-class response is on the response
link exactly ten cycles after its request was in the bank's input register,
eleven after ``rq_valid``. A request that arrives at an empty request queue
goes from the input register straight into stage 0, runs through stages 0
to 7, and then spends one cycle in a pad register before the response
register. A request that had to wait one cycle at stage 0 for a write cycle
skips the pad. The top delays the responses of banks 0 and 1 by the two
cycles that the boundary stage adds for banks 2 and 3. Pipeline-class
responses therefore reach the merge in the order, and with the spacing, in
which their requests left the request FIFO, and never two in one cycle. The
reason is given under `Latency of a resident lookup`_.

Pending-update buffer
~~~~~~~~~~~~~~~~~~~~~

Each entry holds a slot, its eight PAs, the slot's storage state (overflow
flag and block number) and a state. The slot match at stage 0 takes one cycle
and picks the youngest entry of the slot. The forwarded storage state, never
the access's own SRAM read, decides an update's ALLOC_WRITE, WRITE or FREE.

A new entry is addresses-pending until stage 2 shows its line compressed, or
until its block has arrived from the overflow store. A re-issued access or
fill that matches an unclassified entry waits at stage 0, at most two
cycles, because the earliest next access is one cycle behind and
classification is registered at the end of stage 2. A new request two
cycles behind the entry's update does not wait: it forwards from the entry
provisionally (revision 1.4). The entry's class reaches it a cycle after the
update's stage 2, at its own stage 1. Where the update parks (a pointer
line, or a provisional update whose own source parks, which gives up its
entry there and hands the youngest mark back to the entry that it forwarded
from) the request takes the park mark and parks at stage 3. Where the update
freed its entry (an unmapped or malformed line) the request uses the line it
read itself. Later requests of the slot match its youngest entry, so they
share the fate of the chain ahead. Updates leave stage 0 at least two cycles
apart, so one slot's updates go at one every two cycles like any others. A
new request only one cycle behind the update (a lookup) parks behind it, since
the entry's PAs are written only at the end of the update's stage 4, after
that lookup's stage 3.

An update of an unmapped or malformed line writes nothing and frees its
entry at stage 2, as soon as the class is known. An access that waited on
the unclassified entry then finds no match and reads the unchanged line
from the SRAM itself. The update is still answered at stage 7 (UNMAPPED or
ERROR).

A matching access takes the entry's PAs at its stage 3 and the entry's
storage state at its stage 4. Three or more cycles behind, it finds the
update's fit check registered by then. A provisional forwarder is two cycles
behind, so it takes the storage state from its update's outcome at stage 6,
at its own stage 4. This settles two cases:

* A later update of a slot takes the storage state that decides its
  ALLOC_WRITE, WRITE or FREE only after the older update's fit check is
  registered, and carries it down to its own decision at stage 6. Two slots
  can then never share a block, and no block is leaked.
* A lookup right behind an update that spills answers OK_OVERFLOW, because
  its status comes from the entry at stage 4, not from the state that the
  entry had at stage 3.

A fitting update frees its entry at its SRAM write at stage 7, and so does
an update that wrote a block number from the allocator. An update that
writes its block keeps the entry until its WRITE message has left the bank,
and an update answered FULL frees it at stage 7 without a holding register,
because every later access of its slot is parked. A freed entry moves into
one of two holding registers, one entry a cycle, and only into a register
that no access in stages 1 to 3 still reads. An entry that cannot move yet
stays in the buffer in a done state, where it still matches, because its
data are final.

A matching access is three to seven cycles behind its update, so it reads
the entry at most four cycles after the free. With at most one update every
two cycles, at most one other entry is freed in those four cycles, and the
two holding registers cover every such read. Taking the storage state
later, for example at the later update's stage 6, would reach back up to six
cycles, past two further frees, and would need a third holding register.

An update that waited for the overflow store is issued again through stage 0
and writes at stage 7 like any other. Its write and its free therefore keep
the spacing of one update every two cycles, and it never takes the SRAM port
out of turn.

Stalls, parking and locks
~~~~~~~~~~~~~~~~~~~~~~~~~

Re-issued accesses wait for the unclassified entry as above. A new request
waits at stage 0 only for a write cycle or the two-cycle spacing of writers, which the pad cycle of the
fixed latency absorbs, and, outside the traffic that the interface bounds,
for a park place or a pipeline credit within the late-queue allowance.
Re-issued accesses and fills also wait for a free buffer entry, a
waited-class credit and a place in the outbound message queue. A new update
or evict that finds no free buffer entry or no message place parks instead
(revision 1.1), and a new lookup without a message place goes on without
one and, if its line turns out to be a pointer, parks at stage 3 to be read
again (`Waits of a new request`_). Anything that would have to wait on a
slot leaves the pipeline for the park queue (9 entries) and is issued again
at stage 0 when its cause is gone, so the bank keeps serving other slots. A parked access is answered as a
waited-class response (``rs_class`` 1). An access parks when:

* its line is a pointer, or it matches an entry that waits for a block or
  for the allocator,
* its slot already has a parked access,
* its slot has an unpromised update whose outcome is not yet known, whatever
  entry the access reads (the update is answered first, and later accesses
  see its result),
* its slot is locked by an evict or a fill, or has a fill waiting in the
  fill buffer,
* it is an evict and its slot still has a buffer entry, another evict is
  running, or the bank holds fewer than two evict credits,
* its slot has a waited-class response on the response link whose
  ``rs_credit`` bit 1 pulse has not yet come back.

The last rule keeps one slot's responses in order. The merge gives
pipeline-class responses priority, so a later pipeline-class response could
pass an earlier waited one. The merge returns waited-class credits in the
order it sent the responses, so the pulse marks the moment the response has
entered the response FIFO.

An evict or a fill locks its slot from its stage 0 until its SRAM write, and
for an overflowed slot until its block data and its FREE or WRITE have been
sent. An evict or fill of a slot issues only when the slot has no buffer
entry and no parked access older than itself. An evict issues only while
the bank holds two evict credits and no other evict is running, and parks
otherwise, so a held ``evict_ready`` stops only that slot. An evict of a
compressed, unmapped or malformed line sends its beat from stage 2 and is
answered in the pipeline class at stage 7, after the unmapped SRAM write.
An evict of a pointer line parks for READ_BLOCK, relays the two block beats
to the hub as they arrive, and is answered in the waited class when it is
issued again. Either way the beats hold space in the hub's evict buffer
before the response leaves.

Stage 0 serves, in order of priority:

#. a new request that is on time, that is, one that can still leave stage 0
   within one cycle of reaching the input register,
#. a fill whose overflow answer has arrived,
#. a parked access that is ready to go again,
#. a fill waiting at the head of the fill buffer whose slot is clear,
#. a request that has waited longer than that.

On-time requests come first so that pipeline-class responses keep their
fixed latency. A request loses that place after one cycle, so a request
that cannot leave stage 0 never keeps a re-issued access out. Each on-time
request delays a waiting fill or parked access by at most two cycles, and
only a run of requests that reach the bank in consecutive cycles can delay
it longer. Order is not affected, because a request of a slot that has a
fill in the fill buffer or in progress is marked younger and parks behind
the fill. Writers leave stage 0 at least two cycles apart, and a re-issued
writer holds back for a cycle when a fresh update has just reached an empty
request queue, so that the update still finds its write cycle on time.

The park queue holds 9 entries. While fewer than three are free the bank
raises ``rq_hold``, and the request port stops taking requests before they
can reach a full queue (`Request port hold`_). Traffic that does not take
the banks in turn can still fill it, and the bank then stops taking requests
until an entry leaves the queue.

Overflow protocol
-----------------

Banks and the overflow store exchange the messages listed in "Partition
links" (WRITE, ALLOC_WRITE, READ_ENTRY, READ_BLOCK, FREE, SPARE, and the
answers BLOCK_NUM, FULL, ENTRY_DATA, BLOCK_DATA, SPARE and SPARE_NONE). The
store serves each bank's messages in the order they were sent, so a FREE is
never served before an earlier read of the same block. A block is touched
only by the bank that owns it.

Each bank keeps up to ``PUB_DEPTH`` spare block numbers, granted ahead by the
allocator with SPARE and refilled in the background. After SPARE_NONE the
bank asks again 256 cycles later, whether or not blocks have been freed in
the meantime. An update that gets a buffer entry while an unpromised spare is
available is promised that spare, so it cannot end FULL. The promise is
released when the update fits, finds the line unmapped or malformed, or
parks to read its own block. When only one unpromised spare is left and an
update at stage 6 may need it, no promise is given. An update without a
promise that needs a block takes any unpromised spare of its bank, else
sends ALLOC_WRITE and parks. If the allocator answers FULL, the bank looks at
its spares once more and answers FULL only if there are still none. An
update answered FULL writes nothing and frees its entry at stage 7, and the
accesses parked behind it re-read the unchanged line. A plain fill that
needs a block follows the same order without a promise, and stores the slot
unmapped where an update would answer FULL.

Credit classes
~~~~~~~~~~~~~~

Every link that crosses the strip uses credits, and no ready signal crosses
it. The classes are chosen so that nothing waiting can block an answer:

* Overflow answers have no credits at all. A bank sends a message that is
  answered only while it holds space for the answer, so every answer is
  taken as it arrives. Fill beats never use that space.
* Fill beats have their own credits (FILL_CREDITS) into the bank's fill
  buffer, so a fill waiting for its slot never stops an answer.
* The response link has two classes, pipeline (RS_PIPE_CREDITS) and waited
  (RS_WAITED_CREDITS). A pipeline-class response takes its credit as it
  leaves the bank. Stage 0 lets at most four more pipeline-class accesses in
  than the bank holds credits, and those responses wait in order in a small
  queue at the response link. New requests wait at stage 0 beyond that,
  which only happens when responses back up from the port.
* A bank whose line becomes a counted fill reports it on the waited class
  with status RESET and tag zero, as "Partition links" describes. The merge
  counts it in FILL_STATUS and never forwards it.

Chain entry
~~~~~~~~~~~

A bank sends its outbound beats as strobes, but a beat may meet a chain
stage that is already taken by a beat passing from further up the chain.
Each bank's outbound beats therefore enter the chain through an outbox in
the top. The top passes the destination credits on to the bank
(``out_credit``) only while fewer than two beats per destination are owed to
the outbox, as credits held by the bank or as beats waiting in it, so an
outbox never holds more than four beats. A bank can thus hold fewer credits
than SPILL_CREDITS or EVICT_CREDITS at a time, and must not wait for the
whole grant of its outbound link before it sends. An outbox sized for all of
a bank's credits would cost about 7,200 flops for the four banks, against
2,582 for these.

The outboxes sit on the westbound chain only. That chain starts at the
overflow store with its answers and collects the banks' evict beats and
spill messages on the way to the hub, where evict beats go into the evict
buffer and answers and spill messages turn into the eastbound chain. The
eastbound chain starts in the hub's head register, so nothing enters it on
the way and it needs no outbox.

Every outbox must find an empty stage within a bounded time. A beat enters
only an empty stage, so a steady stream of overflow answers or beats of
banks further east could otherwise starve it. When an outbox has waited 16
cycles, every outbox east of it holds back until it has sent. The overflow
store's answers cannot wait and are never held, so bank 3's outbox, which
only answers pass, has no one to hold back. Answers are limited by the
banks' own outstanding messages, so they cannot fill the chain forever.

The hub gives turned beats the eastbound head register before fill beats,
because answers must be taken as they arrive. A fill beat that has waited
16 cycles in the hub therefore makes every outbox hold back, and it gets the
head register once the beats already on the chain and the answers owed to
them have passed.

Fills and the fill interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub raises ``fill_ready`` only while every bank has a fill credit left
after the beats already taken, so an accepted beat never waits for a credit.
A bank compares every request in its input register with the fills in its
fill buffer, in progress, or arriving in the same cycle, and a request of
such a slot is marked younger and parks behind the fill. The order between
the ports is therefore decided when the beat reaches the bank's input
register, and not when the fill gets through stage 0, so the stage-0
priority above does not change it. The mark travels with the request
through the request queue, stages 0 to 3 and the park queue, and every copy
is cleared in a cycle in which no fill of its slot is queued, so a mark
always refers to a fill still to be applied. Otherwise a second fill of
the slot would count unmarked requests behind a marked one as older and
wait for them while they wait for it.

In the usual case a beat is in the eastbound head register one cycle after
it is accepted and in the input register of bank 3 two cycles later. In the
worst case it waits behind turned beats. After 16 cycles every outbox holds
back (one or two cycles to take effect), the westbound chain then carries at
most its 6 stages of beats already on the way, and the answers still owed
to messages already in the store are at most two beats for each of the 8
spill-queue places of each bank, 64 beats. That is about 90 core cycles, or
3 more to bank 3's input register, 87 ns in all. A request cannot reach a
bank sooner than about 2.8 ns after it was accepted: the request FIFO is
written at the accepting edge, then come two synchronizer stages, the link
register in steering and the bank's input register, plus the boundary stage
for banks 2 and 3. A request accepted more than about 90 ns after the last
beat of a fill therefore finds the fill in its bank. The interface promises
200 ns, which leaves room for the service gaps this bound ignores and for
stages added in closure.

Clocks, resets and modes
------------------------

========  ========  =============================  ========================================
clock     port      frequency                      domain
========  ========  =============================  ========================================
core_clk  core_clk  1.067 GHz, period 0.937 ns     banks, overflow store, hub core side,
                                                   fill and evict ports
fab_clk   fab_clk   800 MHz, period 1.25 ns,       request and response ports, FIFO fabric
                    asynchronous to core_clk       sides, table of outstanding tags
========  ========  =============================  ========================================

The modes are ``func`` and ``scan_shift``. In scan_shift both clock ports run
at 100 MHz from one tester clock, in phase. Every level times scan_en there
as an input with the scan ports' 4 ns against the core clock. At the top it
reaches the fabric clock's flops too, which are then timed at the tester's
period, since the two clock ports take the same edge. Only register paths
between the domains keep the 900 ps crossing bound in shift.

Port budgets are counted from the mean clock arrival at the port registers.
Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded with 10
fF. Crossings and the reset inputs are bounded by a maximum delay of 0.9 ns
with no hold check.

============================  ========  ==========  ===========
ports                         clock     input       output
============================  ========  ==========  ===========
request and response          fab_clk   560 ps      500 ps
fill and evict                core_clk  375 ps      420 ps
scan (scan_shift only)        both      4 ns        4 ns
============================  ========  ==========  ===========

Every flop has a synchronous reset or none, because ASAP7 scan flops have no
asynchronous reset. ``core_rst_n`` and ``fab_rst_n`` may be asserted at any
time and are sampled by two-stage synchronizers (``l2p_sync``) in both
domains. The core reset is pipelined along the spine to each partition's
``core_rst_n`` port. Valid and state bits stay on ungated clocks, and
``l2p_clock_gate`` holds its gate open while its domain is in reset, so a
synchronous reset reaches every flop.

Both crossing FIFOs are reset as a pair. Either reset holds both sides of
both FIFOs idle (``req_ready`` low, no core reads, no merge writes, no
``resp_valid``) and clears all their pointers. Each side leaves this state
only after it has seen the other side's acknowledge through a synchronizer,
so no Gray pointer ever jumps while the other side samples it. The minimum
reset length of 20 ns covers this round trip and is derived in the interface
specification.

A fabric reset alone drops the requests still in the request FIFO. The core
side counts requests taken from the request FIFO and not yet written to the
response FIFO. Those requests complete their effect on the map, and the merge
discards their responses while the count is above zero. The fabric side keeps
``req_ready`` low until the count is zero.

A core reset alone clears the map state, frees every block and writes every
line unmapped, the four banks in parallel. The fabric side keeps a response
that is already in its output register until ``resp_ready`` takes it, and
clears that tag from the table of outstanding tags. The FIFO pair is then
flushed, and the fabric side answers every tag still in the table once with
RESET. No request accepted before the reset runs after it. The hub forgets a
plain fill whose first beat the reset cut off, and drops its second beat if
the map manager still sends it after the release. The top knows that
the banks have initialized once every bank has granted all its request and
fill credits, and only then opens the ports.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The fabric delivers at most 800 M/s, which is 200 M/s per bank when the
slots are spread, or 0.19 requests per core cycle. A bank can issue a lookup
every core cycle (1,067 M/s) or an update every two (533 M/s). A lookup uses
one SRAM cycle and an update two, so even an all-update stream leaves the
bank at 38% of its port, and the spare cycles absorb fills, re-issued parked
accesses and write-cycle conflicts. A single bank fed only updates sets the
pace at 533 M/s.

Pending-update buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fitting update's entry lives from stage 0 to its write at stage 7, 8
cycles. With one update every two cycles, 8 / 2 = 4 entries are live at
once, so 4 entries carry the full rate of fitting updates and 4 to 8 were
accepted in the plan, which chose 6 so that two extra entries would keep the
rate up while updates wait for a block or send one. Synthesis of the full
bank gave 34,643 cells at depth 4, 36,650 at 6 and 39,215 at 8, so
``PUB_DEPTH`` is 4, the nearest to the first plan's 25,000 cells. In the
bank's own harness a fitting update still ran every 2.02 cycles at depth 4.

At depth 4 there is no slack. Every update that spills, waits for the
allocator or waits for a holding register keeps its entry longer, and new
updates of the bank then park until an entry is free, so the update rate
drops while such updates are in flight. Release 1.0 let them wait at stage
0 instead, which held up every later request of the bank and made resident
lookups late (`Waits of a new request`_). The interface's sustained rate
allows at most one request in eight that needs the overflow store, which the
sustained workload exercises.

Each entry can be promised one spare, so a bank holds up to ``PUB_DEPTH``
spares, 4 per bank and 16 in all. After an idle microsecond FREE_BLOCKS
therefore reads 512 - 16 - *B* = 496 - *B*, where *B* is the number of
overflowed slots.

Request and response FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO that is written every cycle must cover the pointer round trip before
its full flag can react. The request FIFO is written from the pins at the
edge that accepts the request, so its round trip starts there: the write
pointer's synchronizer into the core (3 core cycles, 2.81 ns), the read
(0.94 ns), the read pointer's synchronizer back (3 fabric cycles, 3.75 ns)
and the ``req_ready`` register (1.25 ns), 8.75 ns or 7 fabric cycles. For
the response FIFO it is 0.94 + 3.75 + 1.25 + 2.81 + 0.94 = 9.7 ns, or 10.3
core cycles. Both FIFOs have 16 entries, the next power of two for the Gray
pointers with room for steering and merge hold-ups.

The merge writes into the response FIFO only while the occupancy that the
core side sees is below 12. At 800 M/s about 8 entries are hidden in the
pointer round trip (9.7 ns x 0.8 per ns), so the threshold never slows a full
stream, and the 4 entries above it cover the merge's writes in flight. Any
larger backlog waits in the merge queues, where pipeline-class responses can
still pass waited-class ones.

Every request that steering sends to a bank owns one cycle at the merge, 14
core cycles after it left, when its pipeline-class response arrives. The
merge writes a waited-class response or a configuration answer only in such
a cycle left empty (because that request was answered otherwise, or because
it belongs to a slot token), or while the response FIFO holds fewer than 2
entries as the core side sees it and no request is due in the next two
cycles (`Answers after a wait`_).

Credit counts
~~~~~~~~~~~~~

A link keeps its full rate when the credits cover the round trip from a
sender's beat to the returned pulse. To the far bank on the north spine that
is the sender's register, the spine stage, the receiver's input register and
buffer, the credit register and the spine stage back, about 7 cycles. The
south spine's beat chains have two stages, so its round trips to bank 3 and
the overflow store are one cycle longer. Fills and spills do not run at the
full rate of one beat a cycle to one destination, and the counts below were
left as they were.

=================  =====  ====================================================
credit             count  reason
=================  =====  ====================================================
RQ_CREDITS         8      7-cycle round trip, one lookup a cycle into one bank
RS_PIPE_CREDITS    8      7-cycle round trip, one response a cycle from a bank
RS_WAITED_CREDITS  4      waited responses are rare, and each parks its slot
                          until its credit returns
FILL_CREDITS       4      fills are spread over the banks, and one bank alone
                          takes about one beat in two cycles
EVICT_CREDITS      4      two plain evicts per bank in the hub's evict buffer
SPILL_CREDITS      8      planned for a round trip of about 8 cycles from bank
                          0 to the store at one beat a cycle, a spilling update
                          (two beats) every two cycles. Measured, 6 carry the
                          rate that the outboxes allow (below)
=================  =====  ====================================================

The spill credits' reason does not hold as planned, on three counts. A
spilling update sends more than two beats: a WRITE of two beats and a SPARE
that replaces the spare it took, or an ALLOC_WRITE of two beats whose entry
then waits for the answer, 2.7 beats an update in the rate run. A spill
credit's round trip is at least 15 cycles for banks 0 and 2 and 16 for banks
1 and 3, not 8: the store's credit register, the boundary register for banks
0 and 1, the outbox's pool, the outbox's credit register, the bank's input
register, credit count and out register, the outbox buffer, the westbound
chain to the hub (stage A for banks 1 to 3, stage B too for bank 3), the
hub's west register and eastbound head register, stages A and B, the store's
link register, the queue's head register, and the queue's count and credit
registers after the pop. And the outbox's cap (`Chain entry`_) is tighter
than either: each of the two beats that an outbox may owe takes its place for
six cycles, so a bank sends at most two spill beats in six cycles, a third of
a beat a cycle, whatever the credits.

The rate run measures it. Bank 0 alone, offered spilling updates at the full
request rate, takes 0.121 a core cycle (128 in 1,060 cycles, 346 beats), a
quarter of the rated one update every two cycles. In 714 of those cycles a
message waited in the bank for a credit that its outbox held back because two
beats were owed, and in 843 an update waited at stage 0 for a buffer entry,
since a spilling update keeps its entry until its WRITE has left the bank.
With all four banks spilling at once each takes 0.064 a cycle (160 in 627
cycles, and 160 in 619 before the rate run began with its stream into bank
0). In the run of 619 cycles each chain carried 568 beats of spill messages
and the store's answers, nearly one a cycle, so the cap decides little.
With the cap taken out of a copy of the outbox, all four banks took 0.072
each, and bank 0 alone 0.172, which the 8 credits then limited (0.46 beats a
cycle over a round trip of about 17 cycles on average). No count of credits
brings a bank to the rated rate for updates that spill: the bank's out
register sends a beat a cycle, so 2.7 beats an update allow at most 0.37. A
stream of spilling updates into one bank thus runs at a quarter of the 533
M/s that the interface gives a stream of updates into one bank, which it does
not limit to updates that fit. The sustained rate, with at most one request
in eight that needs the overflow store, is not touched (800 M/s in the
workload).

The queues need the depth that carries the cap's rate around the round trip,
about 0.33 beats a cycle over 15 to 18 cycles, and not the occupancy that
they reach, which is at most 3 or 4 beats (Partition links, "Spine"). The
spill-depth harness (``make spill-depth SPILL_DEPTH_CREDITS=N``, the depth
set in a copy of the package) gives bank 0 alone 0.121 spilling updates a
cycle at depths 8, 7 and 6, 0.102 at 5 and 0.076 at 4, and all four banks
0.060 to 0.069 each at every depth from 4 to 8. So 6 entries carry the
measured rate, and the two beyond them, 2 x 154 flops in each queue and
1,232 in the store, serve only the case where a queue's head waits for a
block. Depth 6 passes every run of the bench and the harness's two extra
exhaust seeds. At depth 5 the exhaust run fails its FILL_STATUS check, so a
shallower queue needs the whole bench again. A depth cut this way holds only
while the cap does: an outbox that owed more would need the credits back.

Waits of a new request
~~~~~~~~~~~~~~~~~~~~~~

Every pipeline-class response must leave its bank at the fixed time, because
at the full rate a response that misses its turn delays every later one
(`Latency of a resident lookup`_). In release 1.0 a new update waited at
stage 0 for a free pending-update buffer entry. Updates that spill or refit
hold all ``PUB_DEPTH`` entries while they wait for the store, the next update
then waited, every later request of the bank waited behind it, and the
response port never made up the lost cycles: resident lookups took up to 33
core cycles in the sustained workload at 9 of seeds 1 to 50, and 127 in
banks-in-turn traffic whose share of one bank was mostly updates of
overflowed slots. Release 1.1 lets no request that reaches stage 0 on time
wait there for a resource of the bank:

=====================================  ======================================================
wait at stage 0                        new request in release 1.1
=====================================  ======================================================
write cycle, writer spacing            at most one cycle, the pad cycle of the fixed latency
unclassified entry of its slot         none: two cycles behind the update the access
                                       forwards from the entry provisionally, and parks at
                                       stage 3 only where the update parks; one cycle
                                       behind it parks
free buffer entry (updates)            none: the update parks and is re-issued when an entry
                                       is free
message place (updates, evicts)        none: the access parks and is re-issued when a place
                                       is free
message place (lookups)                none: the lookup goes on without one. Only a lookup
                                       of a pointer line needs one, at stage 3; it then parks
                                       behind and is read again, and later accesses of its
                                       slot that follow within three cycles park behind it
park place                             none in banks-in-turn traffic (`Request port hold`_)
pipeline credit                        none while ``resp_ready`` is high: a bank gets at most
                                       one request a cycle and the 8 credits cover the
                                       7-cycle round trip
=====================================  ======================================================

Parked updates and re-issued accesses still wait at stage 0 for these
resources, behind every on-time request, and a parked access is eligible for
re-issue only while a message place is free, so that it cannot take stage 0
from a waiting fill cycle after cycle. The re-issued access is answered in
the waited class, so its latency has no bound, as for every access of a
parked slot.

Request port hold
~~~~~~~~~~~~~~~~~

Parking updates that find no buffer entry moves the backlog of an
overflow-heavy mix into the park queue. At the full rate with the banks in
turn a bank gets 0.19 requests a core cycle, and a bank takes spilling
updates at 0.12 a cycle alone and 0.06 with all four banks spilling (rate
run), so the backlog grows for as long as such a mix lasts. It must be held
back before it is accepted, at the request port, because any wait after
acceptance falls on requests already accepted.

A new request reserves a park place at stage 0 and gives it back at stage 3
unless it parks (or, for an update without a promised spare, at stage 7),
so ``park_committed`` counts the places in use and those that requests in
stages 1 to 7 may still need. The bank registers ``rq_hold`` while fewer
than three places are free after this cycle's reservations (7 or more of
9 committed); the spine carries it, through the boundary stage for banks 2
and 3, to steering, which registers the OR of the four, and the fabric side
synchronizes it in two stages and drops ``req_ready`` with its next
register update.

The margin of three places covers every request that can still reach the
bank's stage 0 once the place that raised the hold is taken. That
reservation belongs to a request r that was accepted at most 7.5 ns earlier:
the request FIFO is written at the accepting edge, its write pointer takes
two core synchronizer stages and up to a core cycle of phase (2.8 ns),
steering reads it into the link register, and the north spine stage, the
bank's input register, stage 0 and the reservation's register take a cycle
each (4 x 0.94 ns). After the reservation the hold needs the spine's boundary
stage and the steering register (1.9 ns), up to a fabric cycle of phase and
two synchronizer stages (3.75 ns) and the ``req_ready`` register, so the last
request is accepted at most 5.6 ns after it, 13.1 ns after r, which is ten
fabric cycles. With the banks in turn the requests accepted in those ten
cycles after r include at most two of r's bank, the fourth and the eighth
after it; the twelfth would need 15 ns. The bank therefore reaches at most
9 committed places, and no new request meets a full park queue. The same
count holds at every request rate up to one a fabric cycle, since a slower
stream puts fewer requests into the same 13.1 ns. Traffic that does not take
the banks in turn can send more than two requests of one bank in that
window; the hold still stops the port, but a request can then wait at stage
0 for a place, as in release 1.0.

The queue needs the depth that the hold leaves to genuine waits. In the
sustained workload a bank commits up to 6 places (seeds 1 to 200 at depth
4: 3 or 4 in most bank runs, 5 in 40 of 800, 6 in two), nearly all of them
updates waiting for a block or for the allocator. A first version kept 8
places and held the port at 5 committed: the hold rose in 36 of those 200
seeds, for 2 to 10 cycles a run, and the workload's rate fell to 794.4 to
799.8 M/s. Holding at 6 would still rise wherever a bank reached 6.
Revision 1.1 was released with 12 places and the hold at 10, which put the
bank at 51.9% utilization in release 1.0's outline against its 48% target.
The queue now has 9 places, so the hold rises at 7 committed, one place
above the workload's deepest commitment: at seeds 1 to 200 it never rises
and every seed runs at 800.0 M/s. Ten places (hold at 8) took the bank to
48.7% at placement, over the target, and 9 to 47.6%.

Deepest park queue commitment in the bench's bounded traffic, from a probe
bound into a copy of the bank (the run's bounded phases only). The first
three columns are for 12 places, the last for 9 places at depth 4:

===============================  =========  =========  =========  ==========
run                              depth 4    depth 6    depth 8    9 places
===============================  =========  =========  =========  ==========
workload, 13 seeds               5          5          5          5
rate, lookups behind the spills  8          8          8          8
overflow_mix, both phases        12         12         12         9
===============================  =========  =========  =========  ==========

overflow_mix reaches the places that the hold allows, and in none of
these runs did a new request meet a full queue. The unbounded set-up traffic
of the same runs (a stream of updates into one bank) also fills the queue
and then waits at stage 0, as the interface allows for it.

Latency of a resident lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path of a lookup to the far bank, at the worst clock phase, was first
planned with the response sent at stage 4:

=======================================================  ========  ========
step                                                     cycles    ns
=======================================================  ========  ========
request pin register to FIFO write                       1 fabric  1.25
pointer synchronizer and FIFO read into steering         3 core    2.81
north spine stage and bank input register                2 core    1.87
bank stages 0 to 4                                       5 core    4.69
spine stage back and response merge into FIFO            2 core    1.87
pointer synchronizer and FIFO read into output register  3 fabric  3.75
requester samples the response                           1 fabric  1.25
total                                                              17.49
=======================================================  ========  ========

The sum checks: 17.49 ns is 18.7 core cycles against the bound of 24.

That figure holds in an idle engine, but not at 800 M/s. When a request is
taken every fabric cycle the response port has no idle cycle, so each
response that is produced later than its turn leaves a gap that can never be
made up, and every later response queues behind it for as long as the full
rate lasts. The latency at full rate is therefore the slowest production
latency seen so far, not the typical one. With lookups answered at stage 4,
updates at stage 7 and the spine stage adding two cycles for banks 2 and 3,
responses reach the merge with offsets of 0, 2, 3 and 5 cycles and can meet
there, and the far-bank update with a merge conflict reaches 18.7 + 3 + 3 =
24.7 cycles.

So every pipeline-class response leaves the bank at a fixed time (stages 0
to 7 plus one cycle that a write-cycle conflict may use, as described under
`Bank pipeline`_), and near banks are padded to the far banks' delay:

=======================================================  ========  ========
step                                                     cycles    ns
=======================================================  ========  ========
request accepted and written into the request FIFO       0         0.00
pointer synchronizer and FIFO read into the link         3 core    2.81
north spine stage (banks 0 and 1: a pad register back)   1 core    0.94
bank, request link to response link (fixed)              11 core   10.31
spine stage back and response merge into FIFO            2 core    1.87
pointer synchronizer and FIFO read into output register  3 fabric  3.75
requester samples the response                           1 fabric  1.25
total                                                              20.93
=======================================================  ========  ========

The request FIFO takes each request from the pins at the edge that accepts
it, and only the tag is registered for the table of outstanding tags, so the
first plan's pin register is gone. The bank answers eleven cycles after
``rq_valid``: its input register, stages 0 to 7, the pad cycle and its
response register. From the cycle steering reads the request to the merge
that is 14 core cycles for every bank. The
total assumes the worst phase at both crossings, which together can cost up
to one core and one fabric cycle (2.19 ns) beyond the best phase. Both ends
of the measurement are ``fab_clk`` edges, so the latency is a whole number of
fabric cycles. At the worst phase 20.93 ns becomes 17 fabric cycles (21.25
ns, 22.7 core cycles, counted as 23), and where the crossings lose no more
than 1.26 ns it is 16 (20.0 ns, counted as 22). The bound of 24 allows 17
fabric cycles, because 18 are 22.5 ns or 24.01 core cycles. That leaves 0.32
ns, so any stage added to this path in closure must be paid for elsewhere on
it, for example by a bank that answers ten cycles after ``rq_valid``. The
bound holds at full rate while no pipeline-class response comes out later
than this fixed latency. An idle lookup returns in 16 fabric cycles on the
testbench, and the sustained workload's worst resident lookup is 22 core
cycles (23 in the four-state simulator).

Waited-class responses (overflow accesses, parked accesses, evicts that
parked) and configuration answers cannot delay it, because the merge writes
them only into cycles that the pipeline class leaves free. Updates can: with random slots, four updates in a row to
one bank queue for two cycles in its request buffer, since the bank takes an
update every two core cycles. The interface specification therefore states
the full-rate bound for traffic whose slots take the banks in turn, which is
how the sustained workload spreads its requests.

The budget above holds only while no accepted request waits beyond it. In
release 1.1 the only waits that an on-time request can meet inside the bank
are the write cycle and the writer spacing, which the pad cycle covers;
every other shortage parks the access, and the request port
stops before the park queue can fill (`Waits of a new request`_, `Request
port hold`_). Before acceptance a request waits only at the pins, where the
latency is not counted.

Answers after a wait
~~~~~~~~~~~~~~~~~~~~

A request answered after a wait owns its response cycle 14 core cycles after
steering sent it, but its answer comes later: an overflow access needs the
store's read, a parked access waits for the access ahead of it. So the merge
writes it into a later cycle that some other request leaves free. Up to
release 1.2 it had two sources of such cycles: the slot of another request
answered otherwise, and the moment the response FIFO ran nearly dry (fewer
than 2 entries as the core side counts them). Neither comes while the fabric
sends requests that the pipeline answers. The core side counts each FIFO
entry for at least five core cycles (both pointer synchronizers), so at two
requests in three fabric cycles or more the FIFO never looks dry, and a
stream of resident lookups into the other banks left a refitting update and
the lookup parked behind it unanswered for as long as it lasted. With four
such answers a bank's waited credits are spent, and its parked accesses and
counted fills stop too.

At the full rate the response port has exactly one cycle for each request,
so the only way to get a cycle for such an answer is to take one request
fewer. Revision 1.3 does it with slot tokens. A token is a word with bit 58
set that the fabric side writes into the request FIFO in a cycle in which it
accepts no request. Steering passes it on at once without a bank, and the
merge counts it like a request sent on, so 14 cycles later it owns a free
cycle at exactly the place in the response stream that the missing request
would have had. Nothing that the pipeline answers moves. The fabric side
writes tokens in two ways:

* soft tokens, in every cycle without a request while the merge's
  ``slot_soft`` level is high, which costs the requester nothing, and
* forced tokens, one for each toggle of the merge's ``slot_request``, for
  which the fabric side drops ``req_ready`` for one cycle.

The merge keeps a count of how long answers have waited (``wait_count``).
It rises by one in each cycle in which a waited-class answer or a
configuration answer waits, the FIFO takes writes (``write_allowed``) and no
waited-class answer is written, falls by ``SLOT_CREDIT`` = 64 with each
waited-class answer written, and is cleared when none waits. ``slot_soft``
is high from a count of ``SLOT_SOFT`` = 8. At ``SLOT_FORCE`` = 1,024 the merge
becomes starved, stays so until nothing waits, and asks for one forced token
at a time. The fabric side marks the token that answers a toggle (bit 57 of
the token word), whether it wrote it as a forced or a soft token, and moves
its own record of the toggles served with it, so both sides count the same
tokens. Steering passes the mark on, and the merge ends its request only
when the marked token's cycle reaches it, 14 cycles after steering. It
toggles again only if an answer still waits after that cycle, so one forced
token is in flight at a time, and each forced cycle either carries an
answer or passes empty because its answer took an earlier free cycle. An
answer after a wait therefore costs the request port at most one cycle. The
credit keeps a stream of answers that are each written after a short wait
from adding up to a long one, and a single long gap still triggers.

The port-idle path stays for an idle engine, but a write through it must not
push back a pipeline-class response. An answer written at core cycle c is
visible at the fabric side two or three fabric cycles later, as is a
response written at c + d. With the FIFO nearly empty, the two can meet at
one fabric edge only for d of 2 or less (1.87 ns is under two fabric
cycles, 2.81 ns is not), so the port-idle write now also needs no request
due in the next two cycles. Below the full rate the soft tokens take over
where this closes the path.

Counted-fill reports (a waited-class beat with status RESET) need no port
cycle. They used to pop only where an answer could be written, so under the
same stream FILL_STATUS was not updated and the beat held its bank's waited
credit. They now pop in any cycle in which no waited-class answer is
written, in a round robin of their own.

The bound on an answer after a wait follows from the count. Take an answer
A that reaches the merge while the fabric sends lookups, updates and evicts,
with ``resp_ready`` held high (so the FIFO takes writes) and steering not
held by a bank that waits at stage 0 for a park place.

==========================================================  ==============
step                                                        core cycles
==========================================================  ==============
waits before the merge is starved: 1,024 counted cycles,    1,999
plus 64 for each of at most 15 answers written ahead of A
(three ahead in its bank's queue and one from each other
bank before each of A's bank's turns), and those 15 writes
starved register and first toggle                           2
15 further tokens for the answers ahead of A, each at most  810
10 cycles after the last token reached the merge, plus 30
while it waits in the request FIFO behind up to 15
requests that steering sends one per two cycles, plus 14
from steering to the merge
last toggle to the token's write into the request FIFO      6
(5 ns: two synchronizer stages, phase, the token register,
the write)
token's write to its cycle at the response port, as a       53
resident lookup's 17 fabric cycles plus the 30 cycles in
the request FIFO (49.4 ns)
total                                                       2,870
==========================================================  ==============

A token's round trip, from one toggle to the next, is two synchronizer
stages and a fabric cycle of phase, the token register and the write
(5 ns), the write pointer's synchronizer and steering's read (2.81 ns), the
14 cycles from steering to the merge (13.1 ns) and two core registers (1.87
ns), 22.8 ns or 25 core cycles with an empty request FIFO. It is at least
7.5 ns, six fabric cycles, even without the 14 cycles, so forced tokens take
at most one request port cycle in six, and only while an answer has waited
past ``SLOT_FORCE``. The bench saw them 16 fabric cycles apart at the
closest.

Configuration packets add to the bound. A configuration answer is written
ahead of waited-class answers and leaves the count as it is in its cycle.
The next packet is sent only once the answer is taken, and the answer is
valid two cycles after that at the earliest, so such writes come at most one
in three cycles. Each packet also brings its own free cycle, and holds
steering until the answer ahead of it is taken, which its own cycle ensures
within 17 cycles. One packet therefore costs A at most its write cycle, 17
cycles of steering and one token's round trip of 54 for a cycle that its
answer took early, 72 core cycles in all. For a lookup parked behind an
update of its slot, the interface adds the 28 cycles that its bank takes
after the update's answer when the merge is free, which the fill_race run
checks.

The sustained workload takes no forced token in the bench. Each of its
requests that needs the overflow store leaves its own cycle free, and an
answer waits only for the next such cycle, so the count rises only while no
request of the overflow store passes, and falls by 64 with each answer
written. A probe copy of the merge, not kept, printed at most 467 against
1,024 for the workload at seeds 1 to 200, and every seed runs at 800.0 M/s
(``make bench-lookup-seeds``), which a single forced token would lower to
799.8. The interface puts no lower limit on the workload's share of overflow
requests, and they come at random, so a longer stream than the bench's 4,000
requests can still reach 1,024 now and then. Each time it costs one request
port cycle for each answer that waits.

Which traffic pays for forced tokens follows from the count. At the full
rate an answer after a wait finds a free cycle only where a later request
is answered after a wait too, so an answer waits past 1,024 counted cycles
where the next such request comes more than about 1,000 requests later
(1,024 core cycles are 768 fabric cycles). A stream at 800 M/s with one
overflow lookup in 1,000 requests thus loses at most one request cycle for
each, 15 cycles for 16 answers in the rate run (799.25 M/s).
Below the full rate every cycle without a request carries a soft token,
so an answer waits that long only where such cycles come less often than
one in 64 counted cycles for each answer waiting, since each answer written
takes 64 from the count.

The count first also rose in the cycles of configuration answers, which
makes the bound simpler. That netlist missed setup on the top's global
routes by 63.2 ps, where the clock tree came out differently and hold repair
added 2,200 buffers, and was not kept (run record of revision 1.3).

The cost in logic is a counter of 11 bits with its compare and subtract, a
toggle and a level across the domains, one more bit in each request FIFO
entry, a token path in steering and the counted-fill round robin: the top's
synthesized cells went from 22,426 to 22,712.

Floorplan
---------

The strip is 865 um by 144.5 um (5.99:1). A 12 um spine runs along the north
edge (request broadcast, four response links) and a 20 um spine along the
south edge (the eastbound and westbound beat chains and the outboxes).
Between them, from west to east, sit the hub, bank 0 to bank 3 and the
overflow store, 112.5 um high and separated by 4 um channels, well inside
the 12 um allowed:

==============  =========  ================================================
part            width um   content
==============  =========  ================================================
hub             56         top's own logic, fill and evict pins below it
bank 0 to 3     4 x 168.9  one ``l2p_bank`` placement each, at x = 60.0,
                           232.9, 405.8 and 578.7
overflow        112.0      ``l2p_overflow``, at x = 751.6
channels        5 x 4      between neighbouring blocks
total           865        height 20 + 112.5 + 12 = 144.5
==============  =========  ================================================

The overflow store sits at the east end because only resident lookups are
latency-bound. The north spine has one pipeline stage at the boundary of
bank 1 and bank 2, which is where the two extra cycles of banks 2 and 3 come
from. The south spine's beat chains have two, at the boundaries of bank 0
and bank 1 and of bank 2 and bank 3, so that no chain segment crosses more
than two bank widths. A single stage left segments of about 400 um that
ended in the hub's logic or at the overflow store's input budget, and they
missed setup by 19.8 ps on global routes. Fill beats and overflow messages
are not latency-bound, so the extra cycle costs nothing that is measured.

Inside a partition the four SRAMs (16.72 x 84.0 um, pins on the left edge on
M4) stand upright in a row 15.12 um above the south edge, on a row boundary
and an M4 track, with the datapath column in the middle. From west to east:
SRAM 0 mirrored, an 8 um pin channel, SRAM 1 mirrored so that its pins face
the datapath, the datapath column (86 um in the bank, 29 um in the overflow
store), SRAM 2 unmirrored facing it, a pin channel, SRAM 3 unmirrored. SRAMs
0 and 3 reach the datapath over SRAMs 1 and 2 on M5 and M6. The stock tap
placement skips rows under 14 um, so the pin channels get their taps by
script. Partition pins are on the north edge (request and response links)
and the south edge (inbound and outbound links), above the datapath column,
and above the SRAMs on M5 where they are too dense.

Utilization is standard-cell area, taps included and fill and decap
excluded, over core area less macro area, measured on the final layout by
the project's own script. A partition's core starts one row above its south
edge and ends on the last whole row, 112.32 um in a 112.5 um die.

Outline
~~~~~~~

The first outline (bank 141 x 97 um, overflow store 114 x 97 um, strip 730
x 121 um) came from estimates of 3,900 and 2,800 um2 of cells. The routed
partitions held 6,397 um2 (bank) and 3,609 um2 (overflow store), 79.9% and
66.8% on that outline, and the top's own logic, twice the plan, did not fit
the 31 um hub, so that the top did not route. The outline is therefore
derived from the measured cell areas.

* Bank. At 48% the bank needs 6,397 / 0.48 = 13,327 um2 of free core, or
  18,945 um2 of core with the four SRAMs' 5,618 um2.
* Overflow store. At 52% it needs 3,609 / 0.52 = 6,940 um2 free, or 12,558
  um2 of core.
* Hub. The hub holds its units and the gates that side with them, about
  4,030 um2 after the repair on global routes. At 50%, between the
  partitions' targets, it needs 8,060 um2 over the full strip height.
* Spines. With 12 um spines the remaining global-route overflow lay in the
  south spine over banks 1 and 2, where both 128-bit chains run past the
  outboxes, so the south spine is 20 um. The north spine stays at 12 um.
* Channels stay at 4 um, and the overflow store ends about 1 um short of the
  east edge.

At the first partition height of 97 um this gives a strip of 998 x 129 um,
7.7:1. The 6:1 strip holds only with taller partitions. With partition
height h the strip is 6 (h + 32) wide, and the partition widths (core area
over h - 0.34 um of rows) plus the hub and 21 um of channels and margin must
fill it:

    6 (h + 32) = 4 x 18,945 / (h - 0.34) + 12,558 / (h - 0.34)
                 + 8,060 / (h + 31.7) + 21

which gives h = 112.5 um, a bank of 168.9 um, an overflow store of 112.0 um,
a hub of 56 um and a strip of 865 x 144.5 um.

=========  ===============  ===========  =========  ============  ==================
level      outline um       area um2     macros     cells um2     utilization
=========  ===============  ===========  =========  ============  ==================
bank       168.9 x 112.5    19,001       5,618      6,397         48.1% (derived)
overflow   112.0 x 112.5    12,600       5,618      3,609         52.1% (derived)
top        865 x 144.5      124,993      5 blocks   4,030 (hub)   49.6% of the hub
=========  ===============  ===========  =========  ============  ==================

These die areas are the sign-off goals of each level. The M5 straps of each
partition keep the offset that holds every strap pair clear of the SRAM
edges and the row ends of the pin channels (2.424 um in the bank, 0.18 um in
the overflow store).

Pins
~~~~

The 128 request, response, clock, reset and scan pins are on the west edge
(60 request, 45 response, 2 clocks, 2 resets, 19 scan), about one per
micrometre. The 288 fill and evict pins are on the west third of the south
edge, packed under the hub on M5 and M7 at about 0.1 um a pin (29 um),
because the south spine has no tracks left to carry 288 wires west beside its
two chains. They may spread further east only where a global route shows the
tracks. There are no pins elsewhere.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. Partitions carry M1
rails and M5 and M6 straps, with M5 straps over each SRAM down to its M4
supply pins, and their power pins on M6. The top adds M7 straps over the
whole strip, joined to the partitions' M6 pins, and its block power pins are
those M7 straps.

A cell inside a partition sees the drop of the partition's grid on top of
the drop of the top's, so the 2.5% static limit per rail is divided as 1.0%
inside each partition and 1.5% at the top. Each SRAM is taken at 5 mW, 20 mW
per partition and 100 mW for the 20 SRAMs of the engine, all of which passes
through the top's M7 straps.

Hold and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 8% of a level's cell area. Each SRAM input needs
50 ps of hold at every corner. In the overflow store, five BUFx2 (0.0729 um2)
on each of its 552 SRAM inputs (4 x 138) would take 5 x 552 x 0.0729 = 201
um2, out of the 216 um2 that 8% of its roughly 2,700 um2 of cells allows,
and leave no room for the second stepping. The SRAM clock pins therefore hang on the register tree, so the
SRAM clock arrives with the launching flops' clock, and the kit's delay cells
are allowed. The base keeps hold cells under 6% of each level, 162 um2 in the
overflow store. One BUFx2-sized cell on every SRAM input would take 40 um2
(1.5%) of that. The remaining 2% (54 um2, about 740 BUFx2) is left for the
ECO's extra hold margin, which is in line with its cap of 4% of the
18,951 placed cells of the routed base database (758).

SLVT cells stay at or under 32% of each level's cells.

Clock plan
~~~~~~~~~~

The core clock enters on the west edge and runs as a top-level trunk east
along the strip to each partition's clock pin and to the spine registers,
balanced against the partitions' own insertion delay so that the spine
stages and the partition port registers see one clock. The SRAM clock pins
are part of each partition's register tree. ``fab_clk`` stays inside the hub.
Clock nets are held to 80 ps transition.

The tree builder reads each partition's insertion delay from its timing
view (224 ps for the bank, 211 ps for the overflow store) and balances the
partition's registers, not its pin, with the top's registers. The trunk is
built for M7 wires from BUFx12f and BUFx16f up to 100 um apart, and reaches
the overflow store's pin at the far end in about 550 ps at SS, so the
registers of the strip are clocked at about 800 ps. The builder still
leaves the east partitions' registers up to 30 ps ahead of the top
registers that launch into them, and each partition clock pin then gets a
BUFx12f (about 20 ps) per 20 ps of that lead. The spine's gated registers
sit 95 to 120 ps below their gate and trail the partitions' registers by
15 ps on average and 41 ps at most.

=====================================  ==========  ==========
figure                                 trunk 2     trunk 1
=====================================  ==========  ==========
mean insertion, top registers, SS      763 ps      931 ps
spread of the top's registers          60 ps       116 ps
gated spine against partitions         +15/+41 ps  +25/+44 ps
setup, SS                              +46.7 ps    +3.2 ps
hold, FF                               +3.3 ps     +3.8 ps
=====================================  ==========  ==========

Trunk 1 was 25 stages of BUFx4 to BUFx12f 40 um apart (1c6b3e7), trunk 2
the present one (1caa82d). The insertion, setup and hold rows are sign-off's
figures, the others the routed database's. The attempts are recorded in
the run record "Top clock tree".

Test and power features
-----------------------

There are nine scan chains. Chains 0 to 7 are core-domain chains. Chain *i*
enters at ``scan_in[i]``, threads the ``scan_in[i]`` to ``scan_out[i]``
segment of bank 0, bank 1, bank 2 and bank 3 in turn, then the overflow
store's segment and a top core segment, and leaves at ``scan_out[i]``. Chain
8 holds the fabric-domain flops of the hub. No chain mixes domains or ends on
a synchronizer's first stage. Every clock gate takes scan_en as its test
enable, and scan_en gets a buffer tree. The chain lengths are recorded at
stitching.

Clock gates serve the buffer entries, FIFO storage, the outboxes and the
wide pipeline registers. The SRAMs are enabled only for an access.

ECO for the second stepping
---------------------------

The first stepping ships at the base targets. The second raises the hold
uncertainty from 5 ps to 10 ps and tightens data-net transitions from 160
ps to 120 ps. Each level's ECO is a script on its routed base database that
adds or resizes data-path cells, with at most 4% of the level's instances
added and 2% moved, and no flops. Function, floorplan, pins, macros, clock
tree and scan chains stay frozen, and the result is proved equivalent to the
frozen RTL. The bank ECO is one database, so it must time in all four bank
placements, which the flat timing script checks. Each ECO has its own
sign-off configuration with the same limits, a frozen table and the new
targets.

==========  =============  ============  =============  =============
level       planned cells  placed cells  added at most  moved at most
==========  =============  ============  =============  =============
top         22,200 own     42,215        1,688          844
bank        34,900         41,580        1,663          831
overflow    14,100         18,951        758            379
==========  =============  ============  =============  =============

The caps are 4% and 2% of the placed cells of each routed base database, as
the sign-off counts them, rounded down: the partitions' counts are those of
1c6b3e7, and the top's is that of 1caa82d, which after its rebuilt clock
tree places 1,195 fewer cells than 1c6b3e7 did (43,410). The planned cells do
not enter the caps.

Levels and names
----------------

===================  ============  ==============  =============  ================
level                module        sign-off name   planned cells  sign-off setting
===================  ============  ==============  =============  ================
top                  l2p_engine    l2p_engine      22,200 own     22,000
bank (4 placements)  l2p_bank      l2p_bank        34,900         50,000
overflow             l2p_overflow  l2p_overflow    14,100         36,000
===================  ============  ==============  =============  ================

The planned cells are the synthesized logic cells at 1c6b3e7, rounded up to
the next hundred: 22,197 for the top's own logic, 34,863 for the bank at
``PUB_DEPTH`` 4 and 14,033 for the overflow store. They are counted as the
size check counts them, without buffers and ties, without the SRAMs and, for
the top, without the partitions. The sign-off setting (``cells``) is locked
and stays as it was. The size check allows 1.5 times it (33,000, 75,000 and
54,000 cells), so the top passes at 1% over its setting, and the bank and
the overflow store pass well below theirs.

The first plan's figures were estimates made before the RTL, and none held:

* Top. The 11,000 cells did not include the outboxes, which the plan added
  as about 2,400 flops, nor the evict buffers and merge queues that the
  credit counts call for. These three hold 6,994 flops in 7,880 cells.
  The RTL freeze then added about 540 cells, the south spine's second chain
  stage and the partitions' own reset registers.
* Bank. The 25,000 cells were about 4,600 flops and 20,400 other cells.
  The estimate left out storage that the links and the pipeline need, such
  as the bank FIFOs (1,847 flops), so the bank has 7,172 flops, and the other
  cells came to 27,691, half of them in the bank's own stage-0, park and
  message logic.
* Overflow store. The 18,000 cells were too many. The planned area of 2,800
  um2 came close (2,611 um2 synthesized), but 44% of the store's cells are
  flops, which take about three times the area of an average gate here, so
  that area holds fewer cells.

The hub is 56 um wide, as derived under `Outline`_.

Cells by unit
~~~~~~~~~~~~~

The tables below divide each level's logic cells among its RTL units, for
release 1.0's RTL; they were not made again for revision 1.1, whose bank
had 38,593 logic cells at its release (3,730 more, most of them in the park
queue of 12 entries) and whose top has 22,415. The park queue now has 9
entries. The
flow's own netlists are flat, and only their flops keep the names of their
units, so ``make cell-breakdown`` synthesizes each level once more into
``build/sizes``, exactly as in the flow but with the module hierarchy kept,
and prints the tables with ``scripts/cell_breakdown.py``. Logic is still
optimized across module borders, and the cell usage of these netlists
equals that of the flow's netlists cell type for cell type, so each table
adds up to its level's sign-off figure (checked at 1c6b3e7, before the
bank was synthesized at high effort). The tables here are from 1c6b3e7.

A row is one unit instantiated in the level's top module, or all instances
of a generate loop (``[*]``). A unit given with ``--unit`` is taken out of its
parent, whose row is then marked (rest). The cells column counts flops,
clock gates and combinational cells, as the size check does. Buffers and
ties have a column of their own and are included in the area, while the
SRAMs and, at the top, the partitions are in neither. Clock gates
instantiated at a level's top count in its own logic. Where synthesis
merged logic across a module border, it keeps the cells in the module above
both units, so the own-logic rows also hold such glue.

======================  ======  =====  ===========  =============  =============  ========
unit                     cells  flops  clock gates  combinational  buffers, ties  area um2
======================  ======  =====  ===========  =============  =============  ========
``l2p_bank`` own logic  16,231  2,519            3         13,709              9   2,245.5
``u_reencode``           6,401    780            3          5,618              0     858.3
``u_unpack``             3,606    434            2          3,170              0     481.2
``u_buffer``             3,456  1,536           10          1,910              0     666.3
``u_fill_queue``         1,297    571            4            722              0     235.1
``u_request_queue``      1,007    458            8            541              0     181.6
``u_message_queue``        887    242            0            645              0     130.3
``u_answer_queue``         662    170            0            492              0      96.7
``u_waited_responses``     558    195            0            363              0      89.0
``u_late_responses``       471    195            0            276              0      87.2
``u_spare_pool``           205     56            0            149              0      30.4
``u_credit_order``          74     16            0             58              0      10.1
``g_sram[*].u_sram``         8      0            0              8              0       0.9
total                   34,863  7,172           30         27,661              9   5,112.8
======================  ======  =====  ===========  =============  =============  ========

34,863 logic cells and 34,872 with buffers and ties. Not counted: 4 fakeram_256x128 (5,503.8 um2).

The bank's own module holds the stage registers, the park queue, the link
registers, the state of the buffer entries and the logic of stage 0 (slot
match, park checks and the select among new, parked and fill accesses),
the forwarding merge and the outbound messages. Its 2,519 flops are 1,188
in the pipeline registers (stage records, the line at stage 2 and the
forwarded PAs at stage 4), 668 in the park queue's 8 entries, 430 in the
link registers and 233 in entry state and counters, of which 104 are the
buffer entries' slot, block and state. Line unpack (``u_unpack``) and
re-encode (``u_reencode``) compute eight 32-bit PAs or deltas a cycle, and
with 8,788 combinational cells they are the largest logic of the engine.

The PAs of the pending-update buffer (``u_buffer``) follow from its size.
``PUB_DEPTH`` entries of eight 32-bit PAs and two holding registers of the
same width give (4 + 2) x 256 = 1,536 flops, with one clock gate for each
half entry and each holding register (10), exactly as synthesized. The
seven bank FIFOs (requests, fills, outbound messages, expected overflow
answers, the late pipeline-class and the waited-class responses, and the
order of waited credits) hold 1,847 flops. The request queue, for example,
holds RQ_CREDITS 8 requests of 56 bits and 10 flops of pointers and count
(458). The SRAM wrapper row holds only the two gates per SRAM that synthesis
moved into it.

==========================  ======  =====  ===========  =============  =============  ========
unit                         cells  flops  clock gates  combinational  buffers, ties  area um2
==========================  ======  =====  ===========  =============  =============  ========
``g_bank[*].u_queue``        8,625  5,008           32          3,585              0   1,883.8
``u_allocator``              3,259    657            0          2,602              0     421.1
``l2p_overflow`` own logic   1,584    399            3          1,182              9     219.6
``u_block_store``              565    145            2            418              0      86.2
total                       14,033  6,209           37          7,787              9   2,610.8
==========================  ======  =====  ===========  =============  =============  ========

14,033 logic cells and 14,042 with buffers and ties. Not counted: 4 fakeram_256x128 (5,503.8 um2).

The spill queues make up most of the overflow store. Each holds
SPILL_CREDITS 8 beats of 154 bits (kind, line, block, entry, last and 128
data bits), 7 in its FIFO and 1 in its head register, and 20 flops of
pointers, counts and credits, so the four hold 4 x (8 x 154 + 20) = 5,008
flops, as synthesized. The allocator's flops are the 512-bit free map, its
32 group bits, the 32-bit search select and the pool of four 9-bit blocks,
with the free count and the search state (657), and its combinational cells
are the two-level find-first and the map update. The block store registers
the SRAM pins and the read select (145 flops). The store's own logic
holds the link register, the access, result and answer registers and the
server that picks the next message among the banks.

===================================  ======  ======  ===========  =============  =============  ========
unit                                  cells   flops  clock gates  combinational  buffers, ties  area um2
===================================  ======  ======  ===========  =============  =============  ========
``u_hub`` (rest)                      3,403     663            4          2,736              0     497.3
``u_spine.g_outbox[*].u_outbox``      2,924   2,582           16            326              0     790.3
``u_spine`` (rest)                    2,647   1,005           11          1,631              0     469.1
``u_hub.g_evict[*].u_evict_beats``    2,420   2,272           16            132              0     678.6
``u_response_fifo``                   2,113     776           17          1,320              0     399.4
``u_fabric_side``                     2,094     340            2          1,752              0     285.0
``u_resp_merge.g_bank[*].u_pipe``     1,676   1,420           32            224              0     442.5
``l2p_engine`` own logic              1,568       0            0          1,568             11     125.8
``u_request_fifo``                    1,077     968           16             93              0     295.4
``u_resp_merge.g_bank[*].u_waited``     860     720           16            124              0     225.8
``u_resp_merge`` (rest)                 464      90            0            374              0      54.8
``u_cfg_regs``                          394     156            3            235              0      66.4
``u_hub.u_fill_beats``                  309     289            2             18              0      86.4
``u_steer``                             197      79            1            117              0      37.5
``u_reset_ctrl``                         51      23            0             28              0       8.9
total                                22,197  11,383          136         10,678             11   4,463.1
===================================  ======  ======  ===========  =============  =============  ========

22,197 logic cells and 22,208 with buffers and ties. Not counted: 4 l2p_bank, 1 l2p_overflow.

Most of the top's flops sit in storage that the credit counts size, the
outboxes, the hub's evict buffers and the merge queues of both classes:

=================  ================================  =====================  ===========
unit               content per bank                  expected flops         synthesized
=================  ================================  =====================  ===========
outboxes           4 beats of 155 bits, 8 pointer    4 x 647 - 6 = 2,582    2,582
                   and count flops, 19 for credits
                   and starvation
evict buffers      EVICT_CREDITS 4 beats of 140      4 x (560 + 8) = 2,272  2,272
                   bits, 8 pointer and count flops
pipeline class     RS_PIPE_CREDITS 8 responses of    4 x (344 + 11) =       1,420
                   43 bits, 11 pointer and count     1,420
                   flops
waited class       RS_WAITED_CREDITS 4 responses of  4 x (172 + 8) = 720    720
                   43 bits, 8 pointer and count
                   flops
=================  ================================  =====================  ===========

Bank 3's outbox has no starvation counter and flag (6 flops), because no
outbox lies east of it to hold back and nothing reads them. The outboxes
hold 2,582 flops, against the first plan's estimate of about 2,400. The
rest of the hub holds the registers at the ends of the two chains and at the
evict port, and the fill credit counts. The spine's own flops are its chain
and response-link stages and the reset and credit registers, and the fabric
side's are mostly the 256-bit table of outstanding tags. The own-logic row of ``l2p_engine`` has no flops. It
is the glue that synthesis placed between units: about 800 inverters behind
the QN outputs of flops inside the units, most of them on the way to the
partitions and the ports, and most of the request FIFO's read multiplexer,
merged with steering.

Test plan
---------

The testbench drives the ports and checks every response against a
reference model of the map that applies requests and fills in acceptance
order. In every run it checks one response per tag, one slot's responses in
acceptance order, evict beats against the evicts that sent them, no unknown
control output and no unknown payload while ``valid`` is high, and the
resident-lookup bound wherever the traffic is of the kind the interface
bounds. A lookup within 200 ns of a fill of its slot may see the slot wholly
before or wholly after the fill. Each run ends after a watchdog of 60 us
(150 us for the reset sweep), which fails it. The bench reads ``PUB_DEPTH``
from PARAMS and runs at the depth that is built, 4. These twelve runs are
the bench:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content and pass condition
   * - workload, seed 1
     - 1,024 slots mapped by fills, a fifth of them plain. Then 4,000
       requests offered every fabric cycle with ``resp_ready`` and
       ``evict_ready`` high, slot bits 1:0 counting up so that the banks
       take turns: about half lookups, the rest updates, with spilling and
       refitting updates held to at most one request in eight (350 in this
       seed). Prints ``FIGURE request_rate_mps`` (at least 800) and
       ``FIGURE resident_lookup_cycles_max`` (at most 24, over at least 100
       resident lookups), then checks FREE_BLOCKS. Result: 800.0 M/s and 22
       core cycles over 1,835 resident lookups
   * - codec, seed 2
     - the codec vectors against the bench's own codec, then every vector
       through the engine (plain fills for encoding, one-beat fills for
       decoding) with all eight entries looked up, and evicted. An update of
       an unmapped slot. Every register read and written, unlisted
       addresses, read-only writes and opcodes 3, 6 and 7. Fills over an
       overflowed slot, compressed and plain, with FREE_BLOCKS after each.
       Pointer and malformed one-beat fills stored unmapped and counted in
       FILL_STATUS, then looked up, updated and evicted. Then waited_stream
       and parked_probe (below), which the run of record carries because
       sign-off allows twelve runs
   * - spill, seed 3
     - back-to-back updates of one slot that spill and refit in turn, with
       lookups among them. Update then lookup of one slot at every spacing
       from 1 to 12 fabric cycles, overflowed and refitting. More spills in
       one bank than it has spares, each followed by lookups and an update
       of the same slot (unresolved updates). Evict and update of one slot
       one cycle apart, in both orders. Then the protocol-model cases below.
       FREE_BLOCKS at the end
   * - rate, seed 4
     - 64 spilling updates into bank 0 at the full request rate, then into
       banks 1 to 3, then refits in all four. Six lookups that wait for the
       overflow store, followed by 240 lookups at the full rate, of which at
       least 200 must be resident and within the bound. Then spilling
       updates offered at the full request rate, all answered OK_OVERFLOW,
       counted over a window of core cycles after a warm-up: 128 into bank 0
       alone, printed as ``FIGURE spill_updates_per_cycle``, and 160 into
       all four banks in turn, printed per bank as ``FIGURE
       spill_updates_per_cycle_all_banks``, neither above one update every
       two cycles. FREE_BLOCKS at the end. Then 3,000 updates of one slot at
       the full rate, entries in turn and at random, which must be accepted
       at the bank's 533 M/s (``FIGURE one_slot_update_rate_mps``, also run
       alone as ``+test=one_slot_updates``), and streams at 800 M/s with one
       lookup of an overflowed slot in 1,000 or at random spacing, and with
       12 such lookups followed by rare idle cycles: ``req_ready`` may fall at
       most once for each answer after a wait and never twice within six
       fabric cycles (``FIGURE forced_token_cycles_per_answer`` and
       ``forced_token_gap_min_cycles``)
   * - exhaust, seed 5
     - 600 plain fills that do not fit, so the last ones find no block and
       are stored unmapped and counted. A spilling update then answers FULL
       and keeps its slot. 4 x ``PUB_DEPTH`` + 2 blocks freed, then bank 0
       spills ``PUB_DEPTH`` + 2 times and answers FULL while bank 1 still
       spills from its spares. A plain fill over an overflowed slot keeps
       its block. Everything evicted, and FREE_BLOCKS back to 496
   * - fill_race, seed 6
     - plain fills streamed into bank 1 while its overflow reads are
       outstanding. Twelve lookups sent 0 to 11 fabric cycles after a fill
       of their slot, then again after 200 ns, when they must see the fill.
       Evicts held by ``evict_ready`` in bank 3, with 80 accesses to other
       slots of the bank and to a held slot, then fills of other slots of
       the bank while the evicts wait. The other slots must be answered
       while ``evict_ready`` is low. Then, in every bank and for every bit
       of the line number set and clear, a refitting update followed by a
       lookup of its slot and an evict of a slot whose line differs in that
       bit, once with the lookup straight behind the update and three times
       with the lookup parked in the first park entry. Each such lookup
       must be answered within 28 core cycles of the update (22 measured).
       Last, 16 rounds in bank 0 while the other banks spill: four spilling
       updates and a fill of the last of their slots, then a refitting
       update, three or four evicts of other slots and a lookup of the
       updated slot, sent back to back. The evicts leave stage 0 two cycles
       apart, so the lookup waits in the request queue behind them while
       the fill waits for its slot, and it must be answered within the same
       28 cycles (10 measured, with at least 8 lookups that waited). Then
       two fills of one slot 17 core cycles apart with an update and two
       lookups of the slot between them, as a directed case and at random,
       and fills of bank 1 that wrap its fill queue, with updates and a
       lookup of the filled slot swept over 16 arrival times against the
       fill's beat. Every request must be answered within 5,000 core cycles
       and see each fill wholly or not at all
   * - core_reset, seeds 7 and 12
     - a core reset of 20 ns, then of 20 to 50 ns, in mid-traffic with fills,
       evicts and configuration requests, with requests and fills presented
       in the first cycle after the release. One RESET per outstanding tag,
       every slot unmapped, a plain fill cut by the reset dropped,
       FREE_BLOCKS after. A response held by ``resp_ready`` across a core
       reset delivered once and the other tags answered RESET. Both resets
       with the fabric pin two edges behind, the held response taken at
       each edge around the one where the fabric reset acts
   * - fab_reset, seed 8
     - three fabric resets in mid-traffic with requests presented in the
       first cycle after the release, and no response for a request
       accepted before a reset. An evict held by ``evict_ready`` across two
       fabric resets, its tag reused afterwards. Evicts accepted around the
       edges where a fabric reset acts, settled by later evicts
   * - reset_sweep, seed 9
     - an update and two lookups, then a 20 ns core, fabric or joint reset
       started 0 to 27 core cycles after the first acceptance, so that the
       reset meets each cycle of the transfers through both FIFOs. No lost,
       doubled or stale response
   * - random, seeds 10 and 11
     - 3,000 random requests and fills on 96 slots, spills, evicts and
       configuration requests included, with ``resp_ready`` and
       ``evict_ready`` dropped at random and six resets of random kind at
       random times (joint resets up to 9 ns apart)
   * - waited_stream, inside codec (seed 2)
     - in bank 0 a refitting update with a lookup of its slot behind it, a
       spilling update with the bank's spares used up, a lookup and an
       evict of an overflowed slot, each at the head of a stream of lookups
       of compressed slots of banks 1 to 3 lasting 2,600 fabric cycles, at
       800 and at 533 M/s, with counted fills during the streams. Each
       answer within its idle latency plus 2,870 core cycles, the parked
       lookup within 2,898 of the update's answer, FILL_STATUS likewise, and
       ``fill_ready`` never held low for a waited credit. Also run at seeds 1
       to 200 by ``make bench-lookup-seeds``
   * - parked_probe, inside codec (seeds 2 and 16 to 21)
     - a lookup parked behind a refitting update in bank 0 with two or three
       evicts of other bank-0 slots behind it, while two or three other
       banks take lookups, updates and spilling updates of overflowed slots
       as fast as the request port allows. The lookup within 2,898 core
       cycles of the update's answer, every answer checked
   * - every bounded run
     - each kind of answer after a wait is timed per bank in an idle engine
       at the run's end; loaded answers are held to that latency plus 2,870
       core cycles, parked accesses to 2,898 after the previous answer of
       their slot, and ``FIGURE waited_answer_cycles_max`` is printed. The
       rate run adds banks in turn at one request in 2 to 5 fabric cycles
       in eight passes over the clock phase (every resident lookup at most
       24), and overflow_mix 800 requests to bank 2 alone at the full rate,
       all answered
   * - protocol-model cases (inside spill)
     - P-1 to P-5 on slots 0x000 and 0x004 of bank 0, and the message
       model's evict-before-lookup case on 0x000 and 0x001, each with 0 to 4
       fabric cycles between the requests and once behind a request backlog
       (``resp_ready`` held low until ``req_ready`` falls), so that the
       requests reach bank 0 one core cycle apart. P-4 and P-5 are swept
       over every lookup delay up to the update's own latency. Expected
       statuses are checked, not only the order

The overflow store has a bench of its own (``l2p_overflow_tb``), which is
the bench of record of ``designs/l2p_overflow.json``: sign-off of both
steppings of the store counts it alone, for the bench, coverage, mutants,
gate simulation and power. The engine's bench still tests the store inside
the top through the engine's own configuration. The store's bench drives
the store's links as the four banks would and checks every answer beat
against the answer table of the partition links: kind, echoed line, block,
entry data and last, the spill credits granted within 24 cycles of reset and
never more than 8 in hand, and FREE_BLOCKS. Its clock runs at
``+period_ns``. Its runs are workload (seed 5), traffic (seed 1), exhaust
(seed 2), reset (seed 3), spill_full (seed 4), in which every bank's spill
queue is held at 8 beats for about 2,200 cycles and the bank must wait with
no credit for at least 200 of them, and alloc_sweep (seed 6), which takes
every block one at a time with the store idle between takes, then frees
and takes each block again while all others are held. The workload run,
which gives the store's power, sends every message kind at steady rates and
checks that each kind's rate per core cycle is at least the engine
workload's at the store's links, as the harness of ``tests/link_rates``
measures them (``make link-rates``). Inside the engine a spill queue held at
most 3 beats in every run of the engine bench and 4 in the spill-depth
harness, since each outbox sends at most two spill beats in six cycles and
the store drains a beat a cycle (see `Credit counts`_), and no bank reads
the echoed line, so only this bench reaches either.

Beside the bench, the project's own checks run the utilization, hold-cell
and SLVT shares per level, the CI floorplan check of pin sides and spans,
flat timing of the bank in all four placements (register and port paths,
and every pin's transition against the stepping's limits), a scan shift
simulation through all nine chains and a four-state reset simulation of the
RTL and the placed netlist, in which no control output may be unknown after reset.
Each of these checks is seen to fail on a kept bad case.

Some runs that the plan asked for are not in the bench, or only in part:

* The workload with one update to each lookup is not run. The workload's
  own mix is about half updates.
* The single-bank update stream at ``PUB_DEPTH`` 4 and 8 is not run,
  because the bench cannot change the depth without a parameter override.
  The rate run measures the accepted rate only of updates that spill
  (0.121 a cycle, see `Credit counts`_). The 2.02 cycles per fitting update
  at depths 4, 6 and 8 come from the bank's own harness in the depth sweep.
* A malformed line forced into a bank's memory is not run. The bench
  reaches the memory only through the ports, and a fill stores a malformed
  line unmapped, so lookup, update and evict of a stored malformed line
  (ERROR) are unchecked.
* A spare returning to the bank while an unpromised update waits for the
  allocator is not aimed at by any run. The message model covers it.
* A fill of the very slot whose evict waits on ``evict_ready``, with
  ``fill_ready`` falling once the bank's fill buffer is full, is not run.
  fill_race fills other slots of that bank.
* Chain starvation (fill beats and overflow answers streamed past bank 3
  while the other banks spill) is not aimed at. The random run and the
  spill run only load the chains in passing.
* A counted fill and a CFG_WRITE of FILL_STATUS in the same cycle are not
  aimed at.
* ``resp_ready`` held low for 2 us is replaced by the backlog variant of
  the model cases and by the random run.
* Resets from a random start state are covered by the four-state reset
  simulation, not by the bench.

Protocol models
---------------

The message protocol and the bank pipeline are model-checked in Murphi
before their RTL is written, at two slots, two banks and two blocks. The
first model holds the messages between the banks and the overflow store:
ALLOC_WRITE, WRITE, READ_ENTRY, READ_BLOCK, FREE and SPARE with their
answers, the spares and promises, and per-bank message order. A message that
a state does not expect is an error. The second model follows one bank's
pipeline cycle by cycle with the pending-update buffer, the two holding
registers and the park queue, and only the stalls and bypasses stated above.
Both check block ownership (one owner or free), data (every answer equal to
a map that applies requests in acceptance order), order (one slot's
responses in acceptance order) and deadlock. ``make model`` runs them outside
CI. A model that runs longer than five minutes is cut down. What the models
find, what had to be decided for them and what a cut-down model leaves out
are given below, and each counterexample is a testbench case.

Both models run in under four minutes on two threads (the message model
explores about 4.6 million states, the pipeline model about 20.6 million),
so neither was cut down. The message model finds no fault once the six
review decisions are in. It shows why the third one is needed: with
``evict_ready`` held low, EVICT of slot 0x000, EVICT of slot 0x001 and then
LOOKUP of 0x001 must answer the second evict before the lookup, and without
the waited-class credit rule the lookup overtakes it.

The pipeline model found five faults in the bank design as first planned.
Each was fixed in the model. We then worked each case through the bank's
RTL, and none is present there. The spill run replays all five:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - case
     - what went wrong in the model
     - why the bank as built is free of it
   * - P-1
     - Three lookups of an overflowed slot one cycle apart. The second one
       parks at stage 2 after the third has already parked at stage 0, so
       its answer would come out of order, and the park queue can run out
       of places.
     - Every access that parks, whether found blocked at stage 0 or a
       pointer at stage 2, enters the park queue at stage 3, in pipeline
       order. A new request reserves a park place as it leaves stage 0 and
       gives it back at stage 3 if it does not park.
   * - P-2
     - An unpromised update that does not fit, followed by two lookups of
       its slot. The lookups park behind it, and then the update itself
       needs a park place while it waits for the allocator.
     - An unpromised update keeps the park place it reserved at stage 0
       until stage 7, so it parks for ALLOC_WRITE into its own place. When
       the answer comes it goes ahead of the slot's other parked accesses.
   * - P-3
     - An update of an overflowed slot followed by two lookups one cycle
       apart. The second lookup sits in stage 0 unable to park, and the
       update, re-issued with its block, never gets back into stage 0.
     - A blocked access never holds stage 0. It leaves marked to park, and
       an access that must wait is chosen again every cycle, so a request
       that cannot go on is replaced by a ready parked access once it is no
       longer on time.
   * - P-4, P-5
     - A lookup that reaches stage 0 one cycle after an update is re-issued
       with its block reads the PAs as the update replaces them, and answers
       OK or OK_OVERFLOW before the update's fit check, or before the update
       is answered.
     - A re-issued update marks its entry addresses-pending again until it
       has passed stage 2 again, and an entry waiting for the allocator
       parks every access that matches it until it is freed.

The models also had to decide points that no document stated. The bank
follows three of them: a matched lookup takes OK or OK_OVERFLOW from the
entry at its stage 4, after the entry's fit result is registered; a plain
fill refused by the allocator checks the bank's spares once more before the
slot is stored unmapped; and an evict is answered in the pipeline class only
if it did not park. It departs from two. An update answered FULL frees its
entry at stage 7 instead of restoring the old PAs in it, and the accesses
parked behind it re-read the unchanged line when they are issued again.
After SPARE_NONE a bank asks again after 256 cycles, whether or not the
allocator has a free block. Neither change is in a model.

The models leave out evicts and fills in the pipeline model (so the slot
lock of evicts and fills is covered only by the message model, which serves
one operation per bank at a time, and by the testbench), the response link
and merge, the SRAM port conflict between a stage-0 read and a stage-7
write, the stage-0 priority of on-time requests, resets, configuration
requests and the fill interval. The pipeline model runs at a buffer depth of
2 with three requests a run, and the message model with four operations a
run.

RTL freeze
----------

The RTL is frozen at commit f349173. A later RTL change needs a reason from
a sign-off or layout report, a review or a failing test, and its commit
quotes that reason. The first full pass of every level to GDS called for
three changes, each with the report line that called for it:

==========  ==================================================  ==============================================
commit      change                                              report line
==========  ==================================================  ==============================================
cb8672e     the south spine's beat chains get two stages (A     setup on global routes, u_spine.west_mid_beat
            at bank 0 and 1, B at bank 2 and 3) in place of     to u_hub.west_data, -19.8 ps
            one at bank 1 and 2
789447a     each partition's core_rst_n gets a register of      setup on global routes, u_spine.west_rst_n to
            its own                                             g_bank[0].u_bank core_rst_n, -29.4 ps
f349173     the assertions start after a reset held for 16      gatesim of l2p_overflow, seed 1: Assertion
            cycles                                              failed in g_bank[3].u_bank.u_answer_queue
==========  ==================================================  ==============================================

Revisions 1.1, 1.2 and 1.3 changed the RTL again, each for a finding of the
design review, and the README gives the commit at which each revision's RTL
was frozen. Revision 1.3 changes the top only (`Answers after a wait`_).

The outline is derived under `Outline`_ from the cell areas of the routed
partitions. The layout figures of each level (utilization, timing, IR drop,
hold and SLVT shares) are in the README, each with the run and commit it
comes from. Other measurements in this document are the synthesis cell
counts, the bank harness's update rate, the testbench's latency and rate
figures, the spill-depth harness's queue occupancies and depth sweep, and
the protocol models' state counts and run times.
