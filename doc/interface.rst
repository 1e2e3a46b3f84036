Interface specification
=======================

The map engine holds the logical-to-physical map of 4,096 slots. Each slot
is one 128-bit line that maps eight consecutive 4 KB pages. The fabric sends
lookups, updates, evicts and configuration packets on the request port and
gets one response per request on the response port, both on ``fab_clk``. The
map manager moves lines in and out of slots over the fill and evict ports on
``core_clk``. Lines that no longer compress are kept as plain 256-bit blocks
in an overflow store of 512 blocks, which is not visible at the ports except
through the status codes and the FREE_BLOCKS register.

Slot bits 1:0 select one of four banks and bits 11:2 the line in the bank.
Requests of different slots may be executed and answered in any order.
Everything that reaches one slot is applied and answered in the order in
which it was accepted, with the exceptions given under `Meeting cases`_.

Ports
-----

All ports are sampled and driven on the rising edge of their clock.

==============  ====  =====  ========  =================================================
port            dir   bits   clock     meaning
==============  ====  =====  ========  =================================================
core_clk        in    1                core clock, 1.067 GHz (period 0.937 ns)
fab_clk         in    1                fabric clock, 800 MHz, asynchronous to core_clk
core_rst_n      in    1      async     core domain reset, active low
fab_rst_n       in    1      async     fabric domain reset, active low
req_valid       in    1      fab_clk   a request is presented
req_ready       out   1      fab_clk   the engine can take a request
req_opcode      in    3      fab_clk   operation (see `Operations`_)
req_slot        in    12     fab_clk   slot, or register address in bits 7:0
req_entry       in    3      fab_clk   entry of the line (LOOKUP, UPDATE)
req_addr        in    32     fab_clk   new PA (UPDATE) or write data (CFG_WRITE)
req_tag         in    8      fab_clk   tag, returned with the response
resp_valid      out   1      fab_clk   a response is presented
resp_ready      in    1      fab_clk   the fabric takes the response
resp_status     out   3      fab_clk   status code
resp_tag        out   8      fab_clk   tag of the request
resp_data       out   32     fab_clk   PA or register value, else zero
fill_valid      in    1      core_clk  a fill beat is presented
fill_ready      out   1      core_clk  the engine can take a fill beat
fill_slot       in    12     core_clk  slot to fill
fill_plain      in    1      core_clk  0 one compressed line, 1 plain block in two beats
fill_last       in    1      core_clk  last beat of the fill
fill_data       in    128    core_clk  line or half block
evict_valid     out   1      core_clk  an evict beat is presented
evict_ready     in    1      core_clk  the map manager takes the beat
evict_slot      out   12     core_clk  slot being evicted
evict_plain     out   1      core_clk  0 the line, 1 plain block in two beats
evict_last      out   1      core_clk  last beat of the evict
evict_data      out   128    core_clk  line or half block
scan_en         in    1      shift     scan shift enable, 0 in functional operation
scan_in         in    9      shift     scan chain inputs
scan_out        out   9      shift     scan chain outputs
==============  ====  =====  ========  =================================================

Transfers
~~~~~~~~~

A transfer takes place on every clock edge at which both ``valid`` and
``ready`` of a port are high. ``req_ready`` and ``fill_ready`` are registered
and never depend on ``req_valid`` or ``fill_valid`` in the same cycle. The
engine looks at a presented request or fill beat only when it is
transferred, so the sender may change or withdraw it while ``ready`` is low.

The engine holds ``resp_valid`` and ``evict_valid`` with their payload
unchanged until the transfer. The only exception is a reset of the port's
own domain, which clears ``valid``. The fabric may hold ``resp_ready`` low
and the map manager may hold ``evict_ready`` low for as long as it likes. The
engine then stops taking requests once its buffers are full (see
`Response backlog`_), but it never loses a response.

``req_ready`` also falls while any bank is short of room for accesses that
wait on the overflow store or on a busy slot (see `Request port hold`_). It
rises again once the bank has caught up, with no request lost or reordered.
``req_ready`` also falls while a configuration packet or reserved opcode
waits for the answer of the one before it, which takes at most 17 core
cycles for each packet.

``fill_ready`` can also fall in normal operation, for instance while the
fill buffer of any one bank is full.

A one-beat fill has ``fill_plain`` low and ``fill_last`` high. A plain fill
is two fill transfers of the same slot with ``fill_plain`` high, PAs 0 to 3
with ``fill_last`` low, then PAs 4 to 7 with ``fill_last`` high. No other
fill may be transferred between the two beats of a plain fill, but idle
cycles may. The evict port follows the same format with ``evict_plain`` and
``evict_last``, and the engine never places another evict beat between the
two beats of a plain evict.

Line format
-----------

======  ===========  ======================================================
bits    field        meaning
======  ===========  ======================================================
127:96  base         32-bit base physical page address
95:72   width codes  code of entry *i* in bits 72+3\ *i* +2 to 72+3\ *i*
71:0    payload      packed deltas, entry 0 starting at bit 0
======  ===========  ======================================================

=====  ==========
code   delta bits
=====  ==========
0      0
1      1
2      2
3      3
4      4
5      8
6      16
7      32
=====  ==========

The delta of entry *i* starts at the sum of the widths of entries 0 to
*i*-1 and has the width of its own code. The PA of entry *i* is the base plus
its delta, modulo 2\ :sup:`32`. A delta of width 0 is zero.

Lines written by the engine are canonical: the base is the smallest of the
eight PAs, each code is the smallest whose width holds its delta, and unused
payload bits are zero. A compressed line that arrives by a one-beat fill is
stored and later evicted exactly as given, canonical or not.

Worked example
~~~~~~~~~~~~~~

Take eight sequential pages from base 0x00A3C000, so entry *i* has PA
0x00A3C000 + *i* and delta *i*. Deltas 0 to 7 need 0, 1, 2, 2, 3, 3, 3 and 3
bits, which gives codes 0, 1, 2, 2, 3, 3, 3, 3 and 17 payload bits.

=====  =====  ====  =====  ======  ===================
entry  delta  code  width  offset  payload bits
=====  =====  ====  =====  ======  ===================
0      0      0     0      0       (none)
1      1      1     1      0       0 = 1
2      2      2     2      1       2:1 = 10
3      3      2     2      3       4:3 = 11
4      4      3     3      5       7:5 = 100
5      5      3     3      8       10:8 = 101
6      6      3     3      11      13:11 = 110
7      7      3     3      14      16:14 = 111
=====  =====  ====  =====  ======  ===================

The codes field is 0x6DB488, the payload 0x1F59D, and the line is::

    0x00A3C000_6DB488_00000000000001F59D
      base     codes  payload

A lookup of entry 5 sums the widths of entries 0 to 4 (0+1+2+2+3 = 8),
extracts bits 10:8 (5) and answers 0x00A3C005. If entry 3 is then updated to
0x00A3C100, its delta 0x100 needs 9 bits and takes code 6 (16 bits). The width
sum becomes 0+1+2+16+3+3+3+3 = 31, so the line stays compressed.

Line classes
~~~~~~~~~~~~

==========  ==============================================================
class       pattern
==========  ==============================================================
compressed  width sum of the eight codes at most 72
pointer     all eight codes 7, block number in payload bits 8:0
unmapped    all eight codes 6
malformed   any other pattern with a width sum above 72
==========  ==============================================================

The canonical pointer line has base 0 and every payload bit above bit 8
zero, for example 0x00000000_FFFFFF_0000000000000001A5 for block 0x1A5. The
canonical unmapped line is 0x00000000_DB6DB6_000000000000000000. After a core
reset every slot holds the canonical unmapped line. Only the engine writes
pointer lines, and a fill never stores a malformed line, so a bank holds a
malformed line only if its memory was corrupted.

Operations
----------

======  ==========  ===========================================================
opcode  name        action
======  ==========  ===========================================================
0       LOOKUP      read the PA of entry ``req_entry`` of ``req_slot``
1       UPDATE      set the PA of entry ``req_entry`` to ``req_addr``, re-encode
2       EVICT       send the slot on the evict port, then leave it unmapped
3       (reserved)  answered ERROR, data 0, no effect
4       CFG_READ    read register ``req_slot[7:0]``
5       CFG_WRITE   write ``req_addr`` to register ``req_slot[7:0]``
6, 7    (reserved)  answered ERROR, data 0, no effect
======  ==========  ===========================================================

``req_entry`` and ``req_addr`` are ignored where the table does not use them.
For CFG_READ and CFG_WRITE ``req_slot[11:8]`` is ignored.

======  ===========  ============================================================
code    status       meaning
======  ===========  ============================================================
0       OK           done, with a compressed line, or a register access
1       OK_OVERFLOW  done, with the slot held in the overflow store
2       UNMAPPED     the slot was unmapped, and nothing was written
3       FULL         an update needed a block and none was free, slot unchanged
4       RESET        the request was lost to a core reset
7       ERROR        reserved opcode, bad register access or malformed line
======  ===========  ============================================================

Outcomes by line class
~~~~~~~~~~~~~~~~~~~~~~

The class is that of the slot as left by every earlier request and fill of
the slot. Response data is zero except for a LOOKUP answered OK or
OK_OVERFLOW and a CFG_READ answered OK.

.. list-table::
   :header-rows: 1
   :widths: 13 25 32 30

   * - class
     - LOOKUP
     - UPDATE
     - EVICT
   * - compressed
     - OK, base + delta of the entry
     - fits: OK, written compressed. Does not fit: OK_OVERFLOW, written as
       a pointer to a new block. No block to be had: FULL, slot unchanged
     - one beat (``evict_plain`` 0, ``evict_last`` 1) of the line as
       stored, OK
   * - pointer
     - OK_OVERFLOW, the PA read from the block
     - fits: OK, written compressed, block freed. Does not fit:
       OK_OVERFLOW, own block rewritten
     - two beats (``evict_plain`` 1) of the block, block freed,
       OK_OVERFLOW
   * - unmapped
     - UNMAPPED, data 0
     - UNMAPPED, nothing written
     - one beat of the canonical unmapped line, UNMAPPED
   * - malformed
     - ERROR, data 0
     - ERROR, nothing written
     - one beat of the line as stored, ERROR

After every EVICT the slot holds the canonical unmapped line. The EVICT
response is sent once the slot has been written unmapped and its beats are
on their way to the engine's evict buffer with space held for them there, so
it can reach the response port before the beats are taken at the evict
port. An evict that waits for
``evict_ready`` never holds up other slots.

An update "fits" when the re-encoded line of the eight new PAs has a width
sum of at most 72. An update that does not fit takes a block in this order:
the slot's own block, a spare block already promised to the update, any
other spare of its bank, a block from the allocator, and once more the
spares of its bank. It is answered FULL only if all of these fail, and it
then writes nothing, so later requests of the slot see the old line. A bank
holds up to ``PUB_DEPTH`` spares, which the FREE_BLOCKS register does not
count, so FULL can be answered while another bank still holds spares.

Fills
-----

A fill writes one slot and gets no response. It first reads the old line and
frees the old block if the old line was a pointer and the block is not
reused. Requests of the slot that reach its bank after the fill wait behind
it. Inside a bank a fill can wait a few cycles behind requests of other slots
that have just arrived, which does not change the order of any slot.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - fill
     - stored line
   * - one beat, compressed
     - the line exactly as given
   * - one beat, unmapped
     - the canonical unmapped line
   * - one beat, pointer
     - the canonical unmapped line, counted
   * - one beat, malformed
     - the canonical unmapped line, counted
   * - plain, fits
     - the canonical compressed line of the eight PAs
   * - plain, does not fit
     - a pointer to a block holding the eight PAs: the slot's own block if
       the old line was a pointer, else a spare of the bank, else one from
       the allocator, else a spare that reached the bank meanwhile
   * - plain, no block
     - the canonical unmapped line, counted

A counted fill adds one to FILL_STATUS bits 31:16 (saturating at 65,535) and
writes its slot to bits 11:0. The map manager learns of it from the register
and from UNMAPPED on its next lookup of the slot.

A block is 256 bits of eight 32-bit PAs. On the fill and evict ports, beat
0 carries PA 0 in bits 31:0, PA 1 in 63:32, PA 2 in 95:64 and PA 3 in 127:96,
and beat 1 carries PAs 4 to 7 in the same way.

Configuration registers
-----------------------

The registers are in the core domain and a core reset clears them. CFG_READ
answers OK with the value. CFG_WRITE answers OK with data 0. A CFG_READ of an
unlisted address, or a CFG_WRITE of a read-only or unlisted address, is
answered ERROR with data 0 and has no effect.

=======  ===========  ======  ============  =================================================
address  name         access  reset value   fields
=======  ===========  ======  ============  =================================================
0x00     ID           RO      0x4C325001    31:0 engine identifier
0x01     FILL_STATUS  RW      0x00000000    31:16 count of counted fills, saturating at 65,535.
                                            15:12 zero. 11:0 slot of the fill counted last.
                                            Fills of different banks may be counted in
                                            another order than the fill port's.
                                            A CFG_WRITE of any value clears it
0x02     FREE_BLOCKS  RO      0x00000200    9:0 blocks free in the allocator, spares held by
                                            banks excluded. 31:10 zero
0x03     PARAMS       RO      0x00000004    3:0 ``PUB_DEPTH`` as built, 4.
                                            31:4 zero
0x04     SCRATCH      RW      0x00000000    31:0 read and written freely
=======  ===========  ======  ============  =================================================

Each bank keeps itself topped up to ``PUB_DEPTH`` spares from the allocator,
and asks again later when the allocator had none. After the engine has been
idle for 1 us, FREE_BLOCKS therefore reads 512 - 4 x ``PUB_DEPTH`` - *B*, or 0
if that is negative, where *B* is the number of overflowed slots (496 - *B* at
depth 4). A bank that was refused a spare asks again after 256 core cycles.
The value is read from the allocator a few cycles late.

Tags and ordering
-----------------

The requester keeps the tags of its outstanding requests unique, so at most
256 requests are outstanding. Every accepted request gets exactly one
response with its tag. Responses of different slots may come in any order.
Responses of one slot come in the order its requests were accepted, and each
request sees the effect of every earlier request of its slot, including the
status of a lookup (OK or OK_OVERFLOW) after an update that compressed or
spilled the line. Configuration packets are executed and answered in
acceptance order among themselves. Their order against map requests is free.
Reserved opcodes belong to no slot.

Sustained rate and latency
--------------------------

The engine accepts one request every fabric cycle (800 M/s) for as long as
``resp_ready`` and ``evict_ready`` are held high, the slots are drawn at
random, independently or taking the banks in turn, at most one request in
eight needs the overflow store (a request of an overflowed slot, or an
update that spills), and fill and evict traffic stays below one beat in four
core cycles. The one exception is an answer after a wait that finds no free
response cycle for a long time, which can take one request cycle of its own
(`Answers after a wait`_). At the full rate that happens where requests that
need the overflow store come more than about 1,000 requests apart, and then
costs one request cycle for each of them.

A bank on its own takes a lookup every core cycle or an update every two core
cycles, of one slot or of many, so a stream of updates into one bank is
accepted at 533 M/s where the updates fit their lines. An update that spills
sends its line to the overflow store, and the bank's link to the store sets
the pace. The stream for which a rate is given is the one that the bench's
rate run makes: updates of different slots, each slot filled with a line
whose payload is full (five 8-bit and two 16-bit deltas), and each update
widening one of its 8-bit deltas to 16 bits, so that every update spills.
At the delivered PUB_DEPTH of 4, 400 such updates into one bank are accepted
at 0.11 a core cycle or more (117 M/s), and 400 into the four banks in turn
at 0.053 a core cycle a bank or more, both counted from the first to the
last tenth of the acceptances (the lowest of ``make spill-rate`` at seeds 1
to 100: 0.1149 and 0.0544). No rate is given for other streams of
spilling updates.

A resident lookup is a lookup answered OK or UNMAPPED for which every earlier
request of its slot had been answered at the response port before it was
accepted. Its latency is counted from the ``fab_clk`` edge at which
``req_valid`` and ``req_ready`` are both high to the ``fab_clk`` edge at which
``resp_valid`` and ``resp_ready`` are both high for its tag, in core cycles
(0.937 ns) rounded up. With ``resp_ready`` held high it must be at most 24:

* for a resident lookup accepted while the engine is otherwise idle, and
* for every resident lookup in traffic of any rate up to one request per
  fabric cycle whose slots take the banks in turn (slot bits 1:0 count up by
  one from each request to the next), of any mix of lookups, updates and
  evicts, spilling and refitting ones included, with fill and evict traffic
  below one beat in four core cycles. The sustained workload is traffic of
  this kind.

At one request per fabric cycle the response port has no cycle to spare, so
a response that reaches the port later than its turn holds later responses
back for as long as the full rate lasts. Two rules keep that from reaching
resident lookups. Every bank sends a response answered from its pipeline a
fixed number of cycles after the request reached it, and the spine delays the
near banks' responses to match the far banks', so such responses reach the
port in their turn. Answers after a wait (an access of the overflow store, a
parked access, an evict) queue on the core side behind them and take only
port cycles that the pipeline leaves free, or that the engine keeps free at
the request port (`Answers after a wait`_). Traffic that sends several
updates in a row to one bank at the full rate has no bound, because the bank
takes an update only every two core cycles.

Request port hold
~~~~~~~~~~~~~~~~~

A bank keeps accesses that wait on the overflow store, on an evict or fill
of their slot, on an earlier access of their slot that waits itself, or on
an update of their slot one core cycle ahead, in a park queue of 9
entries. Updates and evicts that find the bank's pending-update buffer or
message places in use wait there too, so an accepted request never holds up
the bank's other slots. While any bank has fewer than three entries free,
``req_ready`` is low: it falls within five fabric cycles of the bank's
shortage. In traffic whose slots take the banks in turn, requests accepted
before it falls still find room. Traffic that sends more than two requests
of one bank in ten fabric cycles can fill the park queue before the hold
takes effect, and a request of that bank then waits in the bank for a place,
holding up the requests behind it until an entry leaves the queue. Nothing
is lost, and every request is answered. Traffic that needs the overflow
store more often than the sustained-rate conditions allow, or that waits on
an evict held by ``evict_ready``, is therefore taken more slowly than 800
M/s. The sustained workload does not raise the hold.

A lookup accepted within the fill interval (below) after a fill of its slot
waits for that fill and is not resident. A lookup that is still unanswered
when a fill of its slot is accepted may wait for that fill, and is then not
resident.

Answers after a wait
~~~~~~~~~~~~~~~~~~~~

An answer after a wait is the response to an access of an overflowed slot,
an update that spills or refits, an access parked behind an earlier access,
evict or fill of its slot, or an evict. Configuration answers and the
FILL_STATUS count of a counted fill travel the same way. Such an answer
takes a response port cycle that no response of the pipeline needs. Every
fabric cycle that brings no request gives one, and so does every request
that is itself answered after a wait, at its own turn. An answer that finds
none for 1,024 core cycles in which it could have been written, less 64 for
each answer after a wait written meanwhile, makes one: the engine keeps
``req_ready`` low for one fabric cycle for it, and then for each further
answer that still waits, one at a time and at most one cycle in six, until
no answer waits. Each answer after a wait therefore costs the request port
at most one cycle. At the full rate that happens where the next request
answered after a wait comes more than about 1,000 requests later (a stream
with one lookup of an overflowed slot in 1,000 requests loses up to one
request cycle for each), and below it only where cycles without a request
come less often than one in 64 core cycles for each answer waiting. The
sustained workload (`Sustained rate and latency`_) rarely lets an answer
wait that long, and the bench's workload never does at seeds 1 to 200.

With ``resp_ready`` and ``evict_ready`` held high, and while no bank waits
for a park place as described under `Request port hold`_:

* Once its bank has given an answer after a wait, it is taken at the
  response port within 2,870 core cycles, whatever lookups, updates and
  evicts the request port takes meanwhile, and 72 core cycles later for
  each configuration packet that it takes. An answer after a wait that
  waits only on the overflow store or on an evict, and the FILL_STATUS
  count of a counted fill, therefore come at most that much later than in
  an otherwise idle engine, as long as the request's own bank and the
  overflow store are sent nothing else meanwhile. An access parked behind
  an earlier access of its slot waits for that access's answer first, so
  each link of such a chain can add as much.
* A lookup accepted while an update of its slot is still unanswered waits
  for that update. If the update leaves the line compressed, the lookup is
  answered at most 2,898 core cycles after the update, counted between the
  two ``fab_clk`` edges at which their responses are taken, as long as its
  bank is sent nothing meanwhile but evicts of other slots, whatever the
  other banks are sent. With the other banks idle, it is answered within
  28 core cycles. An evict or fill of another slot never holds it back,
  even one whose block is still on its way from the overflow store. For
  example, after an update of slot 0x183 (line 0x60 of bank 3) that refits
  the line, a lookup of the slot is answered within these bounds while an
  evict of slot 0x103 (line 0x40) waits for its block.

Latencies are counted as for resident lookups, in core cycles rounded up.

Meeting cases
-------------

The table gives the outcome wherever two things can meet on one slot, block
or resource. "Acceptance order" means the order in which the requests were
taken at the request port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two requests of one slot
     - applied and answered in acceptance order
   * - update, then lookup of the slot
     - the lookup returns the updated PA, with OK or OK_OVERFLOW as the
       update left the slot. If the update is still waiting for a block,
       the lookup waits for its outcome, FULL included
   * - lookup, then update of the slot
     - the lookup returns the old PA
   * - update against evict of the slot
     - acceptance order. An update after the evict is answered UNMAPPED. An
       evict after the update sends the updated line or block
   * - requests to different slots of one bank
     - free order
   * - request, then fill of the slot
     - the request is applied first if it was answered before the fill's
       first beat was accepted. Otherwise the order is free
   * - fill, then request of the slot
     - as under `Fill interval`_. Where the order is free, the request sees
       the slot either wholly before or wholly after the fill
   * - fill against evict of the slot
     - as for any request of the slot. If the evict is applied first, it
       sends the old contents and the fill then maps the slot. If the fill
       is applied first, the evict sends the filled contents and the slot
       ends unmapped
   * - fill while an evict of the slot waits on ``evict_ready``
     - the fill waits until the evict is done. Once the bank's fill buffer
       is full, ``fill_ready`` stays low for every slot until
       ``evict_ready`` lets the evict finish, so ``evict_ready`` must never
       wait for ``fill_ready``
   * - two fills of one slot
     - applied in fill port order
   * - one slot freeing a block while another takes one
     - free order. A freed block may be given to any slot of any bank at
       once, and it is never held by two slots
   * - spares and allocator running out
     - FULL only when the update's bank has no spare and the allocator no
       block, as under `Outcomes by line class`_. A plain fill then stores
       the slot unmapped and is counted
   * - updates of one slot that spill and refit in turn
     - applied in acceptance order. Each block ends with exactly one owner
       or free, and none is lost
   * - many accesses to a slot whose evict or overflow read is waiting
     - they are parked in the bank, and ``req_ready`` falls while the park
       queue is short of room, as under `Request port hold`_. Traffic whose
       slots do not take the banks in turn can still fill the park queue
       (9 entries). The bank then takes no more requests until an entry
       leaves it
   * - response backlog
     - see `Response backlog`_
   * - counted fill and CFG_WRITE of FILL_STATUS in one cycle
     - the write clears the register first, then the fill is counted (count
       1, its slot latched)
   * - core reset between the two beats of a plain fill
     - the fill is dropped. A second beat sent after the release is taken
       and dropped without effect, and the slot stays unmapped

Response backlog
~~~~~~~~~~~~~~~~

While ``resp_ready`` is low the response FIFO fills, then the bank links,
then the banks stop, then the request FIFO fills and ``req_ready`` falls. When
``resp_ready`` returns, nothing has been lost and the engine resumes at the
full rate.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
synchronously inside the engine. Each may be asserted at any time, alone or
together, and must stay asserted for at least 20 ns (16 fabric cycles, 21.3
core cycles). That length covers the worst handshake between the domains: a
reset is seen in its own domain through a two-stage synchronizer (3 cycles of
its clock), crosses to the other domain (3 cycles of that clock) and is
acknowledged back (3 cycles). For a fabric reset that is 3.75 + 2.81 + 3.75 =
10.3 ns, and for a core reset 2.81 + 3.75 + 2.81 = 9.4 ns plus 2.8 ns to
carry the reset along the strip to the far partition. With 0.9 ns of input
delay, both stay under 14 ns, so 20 ns leaves margin for a stage added in
timing closure.

Either clock may run below its rated frequency with the same function.
Lengths and bounds given in ns hold at the rated frequencies.

A reset takes effect in its own domain within 3 cycles of that domain's
clock after the pin is asserted, and a transfer in those cycles counts as one
made before the reset. No port takes a transfer while the logic behind it is
in reset or initializing: ``req_ready`` and ``fill_ready`` are low, and
``resp_valid`` and ``evict_valid`` are low while their own domain is in
reset.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``req_ready`` and ``resp_valid`` fall. Requests still in the request FIFO are
dropped without effect. Requests already in the core complete their effect
on the map, including any evict beats, and their responses are discarded, so
no request accepted before the reset is answered after it. The map, the
configuration registers and the fill and evict ports are not touched.
``req_ready`` stays low until the reset is released, the two sides of both
FIFOs have completed their handshake and every request in the core has
completed. That takes at most 2 us after the release, unless an evict is
held by ``evict_ready``, in which case it can take until the evict
finishes.

Core reset alone
~~~~~~~~~~~~~~~~

The map, the overflow store and the registers are cleared. Every slot is
unmapped, every block free, and an evict or fill in progress is cut off
(``evict_valid`` falls, even between the two beats of a plain evict, and a
partly received fill is dropped). A plain fill whose first beat was taken
before the reset, or in the cycles before it took effect, is partly
received. If the map manager sends its second beat after the release, the
engine takes that beat and drops it. Each bank then writes its 1,024 lines with
the canonical unmapped line, the banks in parallel, taking at most 1,024 core
cycles after the release.

At the fabric port, ``req_ready`` falls within 4 fabric cycles of the
assertion. The response port sees the reset within six fabric cycles of the
assertion, and a response first presented before then is a normal answer.
A request accepted after the assertion is answered RESET. A response that
is being presented when the reset is seen is held with its payload until
``resp_ready`` takes it, and counts as answered.
Everything behind it in the response path is flushed. The engine then
answers every other outstanding tag once with RESET and data 0. No request
accepted before ``req_ready`` fell is executed after the reset. A request
answered RESET may have sent evict beats before the reset, but its effect on
the map is gone. The map manager must treat every evict whose last beat it
has not taken before the reset as lost, even one already answered OK.
``req_ready`` and ``fill_ready`` rise within 1,100 core cycles of the
release, and ``req_ready`` not before the last RESET answer has been taken.

Both resets
~~~~~~~~~~~

When the two resets overlap, the fabric reset wins at the fabric port: the
outstanding tags are forgotten, no RESET answers are sent and a presented
response is withdrawn. The core is cleared as for a core reset alone. The
request and fill ports stay closed until both resets are released and the
core has initialized. A fabric reset asserted while RESET answers are still
being sent drops the ones not yet taken.

Fill interval
~~~~~~~~~~~~~

A request accepted at the request port at least 200 ns after the last beat of
a fill of its slot was accepted at the fill port is applied after the fill,
provided no evict of that slot is held by ``evict_ready`` in between. Within
200 ns the order between the two ports is free.

Scan
----

The engine has nine scan chains. Chains 0 to 7 hold core domain flops and
chain 8 the fabric domain flops. In the scan shift mode ``scan_en`` is high
and both clocks run at 100 MHz from the tester, with 4 ns allowed on each
scan port. ``scan_en`` must be low in functional operation, and ``scan_out``
has no meaning there. The chain lengths are recorded with the netlist.
