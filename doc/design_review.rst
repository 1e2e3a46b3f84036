Design review
=============

These tables list the faults found in the plan, each with the case that
shows it, its severity, the fix now in the design plan or the reason for
none, and the run or check that covers it with what it showed. The first
group comes from the review of the plan, the second from its second review,
the third from working cases through while the specification and the RTL
were written and from the testbench, the fourth from the protocol models,
and the last from the closure of the base design after its first full
sign-off. Runs are named
as in the testbench. All twelve bench runs pass on the current RTL.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - An update of slot 0 that will spill takes a spare, and a second update
       two cycles later reads the stale compressed line, fits and writes it
       without freeing the spare. With the slot on a block, a later update
       that reads the stale pointer after the block was freed rewrites a block
       that another bank now owns.
     - serious
     - Each buffer entry carries the slot's storage state with its PAs, and
       only the forwarded state decides ALLOC_WRITE, WRITE or FREE.
     - pipeline model, no fault. spill run: updates of one slot spilling
       and refitting back to back, FREE_BLOCKS agrees
   * - An update waits for READ_BLOCK while plain fills to its bank use up the
       inbound credits behind the stalled stage 0, so the block answer can
       never be delivered.
     - serious
     - Overflow answers have their own space, reserved when the message is
       sent, and fill beats have their own credits.
     - message model, no deadlock. fill_race run: plain fills into bank 1
       with its overflow reads outstanding, no hang
   * - A lookup one cycle after an update of an overflowed slot reads the
       entry's PAs before the block has arrived and answers a stale address
       with OK.
     - serious
     - Entries are addresses-pending until classified or until the block
       arrives. A match on an unclassified entry waits at stage 0 for at most
       two cycles, and a match on an entry that waits for a block parks.
     - pipeline model. spill run: update then lookup at every spacing
       from 1 to 12 fabric cycles
   * - With two spares per bank, the third of four updates in flight is
       answered FULL while 510 blocks are free, and a plain fill that finds
       no block has no defined outcome.
     - serious
     - Up to ``PUB_DEPTH`` spares per bank, refilled in the background. An
       unpromised update asks the allocator, and FULL means the allocator
       had none. A fill without a block stores the slot unmapped and is
       counted in FILL_STATUS.
     - exhaust run: no FULL while the bank holds spares, then FULL
   * - A core reset answers RESET for a response that was already written to
       the response FIFO, which is delivered as well, and requests left in
       the request FIFO run on the fresh map.
     - serious
     - The FIFOs are reset as a pair through a two-way handshake, and RESET
       answers are sent only after the flush, once per tag.
     - core_reset runs (seeds 7 and 12): one response per tag, no map
       effect of a request answered RESET
   * - A fabric reset moves the Gray write pointer from 6 to 0 while the core
       side samples it, which can show one phantom entry or 27 entries in a
       16-entry FIFO.
     - serious
     - Each reset reaches both domains and holds both sides of both FIFOs
       idle with cleared pointers until a two-way handshake releases them.
       The minimum reset length covers the round trip.
     - reset_sweep run: 20 ns resets in each cycle of a transfer, random
       runs
   * - A compressed fill over an overflowed slot never frees its block, a
       pointer fill beat gives a block a second owner, and an update of a
       malformed line turns it into a canonical line answered OK.
     - serious
     - Every fill reads the old line and frees its block. Pointer and
       malformed fill beats are stored unmapped and counted. A lookup or
       update of a malformed line is answered ERROR and writes nothing.
     - codec run: fills over an overflowed slot, pointer and malformed
       fills counted. A stored malformed line cannot be set up by the bench,
       so its lookup and update are not run
   * - A plain fill that needs a block when all are owned either keeps the
       old region's line or holds ``fill_ready`` low for as long as no block
       frees.
     - serious
     - The slot is stored unmapped, and FILL_STATUS counts the fill and
       latches the slot.
     - exhaust run: 600 plain fills, the last ones counted
   * - A buffer entry's clock gate is closed during reset, so its valid bit
       survives a core reset and a later lookup answers the old address.
     - serious
     - Valid and state bits are on ungated clocks, and the clock gate
       wrapper is held open while its domain is in reset.
     - core_reset runs with updates in flight, four-state reset
       simulation of the RTL and the placed netlist
   * - Two fabric resets while an evict waits on ``evict_ready`` bring a
       one-bit epoch back to its old value, and the evict's response answers
       a new lookup with the same tag.
     - serious
     - No epoch. The core counts requests in flight and discards their
       responses after a fabric reset, and ``req_ready`` stays low until the
       count is zero.
     - fab_reset run: an evict held across two fabric resets, its tag
       reused
   * - Entries freed only when their matched readers finish live 11 cycles,
       so depth 4 carries 0.36 updates a cycle, and an even write delay
       collides with the read of the update four behind.
     - serious
     - Write at stage 7 (odd delay), free the entry at its write, and keep
       two holding registers for readers in flight. Entries live 8 cycles.
     - pipeline model. Bank harness in the depth sweep: an update every
       2.02 cycles at depths 4, 6 and 8. workload run: 800.0 M/s. The bench
       cannot run depth 8
   * - Promises last 7 cycles, so half the updates at the rated rate are
       unpromised, and a lookup waiting 6 cycles at stage 0 for such an
       outcome reaches 24.7 cycles.
     - serious
     - ``PUB_DEPTH`` spares per bank, and no stage-0 wait on an unresolved
       outcome: such accesses park.
     - pipeline model. workload run: worst resident lookup 22 core cycles.
       The workload with one update to each lookup is not run
   * - 4 x 16.72 + 2 x 8 + 60 um exceeds the 141 um bank, and the overflow
       store at 111 um is at 54.5% with its own estimate.
     - moderate
     - Datapath column of 56 um, overflow store 114 um, strip about 730 x
       121 um. The outline is fixed at RTL freeze from measured area.
     - utilization check. The bank's first layout, from RTL before
       ``PUB_DEPTH`` 4, was at 86%. On the outline derived from the routed
       areas (bank 168.9 x 112.5 um, overflow store 112.0 x 112.5 um) the
       final layouts are at 47.5% and 52.1%
   * - With the 288 fill and evict pins spread over the west third, about
       565 wires cross the hub boundary in a spine of 437 horizontal tracks.
     - serious
     - The pins are packed under the hub on M5 and M7, spreading east only
       where a global route shows the tracks.
     - CI floorplan check of pin sides and spans. On the derived 865 x
       144.5 um strip the top routes globally with 569 gcell edges over
       the capacity less the 25% adjustment, each with free tracks, and
       detailed routing ends with no violation
   * - Five BUFx2 on each of 552 SRAM inputs take 201 of the 216 um2 allowed
       at 8% in the overflow store, before the second stepping's extra hold
       margin.
     - moderate
     - SRAM clock pins on the register tree, the kit's delay cells allowed,
       and the base kept under 6% hold cells.
     - hold-cell check per level after routing: bank 1.1%, overflow store
       3.7%, top 2.1% of cell area. The ECO databases are not built yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - An update that spills into a promised spare is followed two cycles
       later by an update of the same slot that fits. Reading the storage
       state at its stage 3, the second update sees "compressed" because the
       first one's fit check is not registered yet, and never frees the
       spare. The mirror case frees a block that the first update has
       already given up.
     - serious
     - A later update takes the deciding storage state only once the older
       update's fit check is registered. It reads it at its own stage 4, from
       the entry or a holding register, and keeps it for its decision at
       stage 6.
     - pipeline model. spill run: spilling and refitting updates of one
       slot back to back, FREE_BLOCKS agrees
   * - An evict of an overflowed slot waits for its block. A lookup of the
       slot accepted after it reads the pointer and answers the old PA, or an
       update rewrites the slot, which the evict then overwrites with the
       unmapped line.
     - serious
     - An evict or fill locks its slot from stage 0 until its SRAM write and,
       for an overflowed slot, its block traffic. Later accesses of the slot
       park until the lock is released.
     - message model. spill run: evict and update of one slot one cycle
       apart in both orders. random runs
   * - While ``resp_ready`` is low the response FIFO fills, a waited-class
       response of a slot waits in the merge, and a later lookup of the same
       slot is answered pipeline-class ahead of it.
     - serious
     - The merge writes into the response FIFO only below an occupancy
       threshold, pipeline-class first, and a bank parks the slot from a
       waited-class response until its credit returns.
     - message model. spill run: the evict-before-lookup case, also behind
       a request backlog with ``resp_ready`` low
   * - An unpromised update of entry 3 waits for the allocator. A lookup of
       entry 5 goes ahead and answers OK, and the update then spills, so the
       lookup should have answered OK_OVERFLOW. An evict going ahead would
       send a line that the update then changes.
     - serious
     - While an unpromised update of a slot is unresolved, every later
       access of the slot parks, whatever its entry.
     - pipeline model. spill run: more spills in one bank than it has
       spares, lookups and an update behind each
   * - An unpromised update sends ALLOC_WRITE. Meanwhile a promise in its
       bank is released and the spare returns. The allocator answers FULL,
       and the update is answered FULL while its bank holds a spare.
     - moderate
     - After a FULL answer the bank looks at its spares once more, and
       answers FULL only if it still has none.
     - message model. No bench run aims at the race
   * - A core reset while a response is presented with ``resp_ready`` low
       drops ``resp_valid`` before the transfer, and the fabric may already
       have acted on the payload. The same tag is then answered RESET too.
     - serious
     - A presented response is held until taken and its tag leaves the
       table. Only what is behind it is flushed, and RESET answers follow for
       the other outstanding tags.
     - core_reset runs: the held response delivered once, the other tags
       answered RESET, also with both resets

Found while writing the design
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - At 800 M/s the response port has no idle cycle, so a response that
       comes later than its turn leaves a gap that is never made up, and
       every later response queues behind it. Lookups at stage 4, updates at
       stage 7 and the spine stage give offsets of up to 5 cycles and merge
       conflicts, and the far-bank update then reaches 24.7 cycles.
     - serious
     - Pipeline-class responses leave the bank a fixed ten cycles after
       its input register, near banks are padded to the far banks' delay,
       and the response FIFO threshold (12 of 16) never slows a full stream.
       The bound is 22.7 cycles. The interface states the traffic for which
       the bound holds at full rate.
     - workload run: 800.0 M/s, worst resident lookup 22 core cycles
   * - A lookup three cycles behind an update reads the entry's storage state
       at its stage 3, while the update's fit check is only computed at
       stage 6, so a lookup behind an update that spills answers OK instead
       of OK_OVERFLOW.
     - moderate
     - The lookup takes its status from the entry at its stage 4, when the
       fit check is registered.
     - pipeline model. spill run: lookups at every spacing behind updates
       that spill, OK_OVERFLOW expected
   * - A later update seven cycles behind an older one of its slot, reading
       the older one's storage state at its own stage 6, needs the freed
       entry six cycles after the free. Two other updates freed in between
       push it out of the two holding registers, and the later update
       decides on the stale state.
     - serious
     - Every matching access reads the storage state at its stage 4, at most
       four cycles after the free, when at most one other entry has been
       freed. Updates that waited for the overflow store go through stage 0
       again, so frees keep their two-cycle spacing. An entry moves into a
       holding register only when no reader in flight uses that register.
     - pipeline model. spill run, FREE_BLOCKS agrees
   * - A bank's outbound beat meets a chain stage taken by a passing beat.
       There is no ready back to the bank, and a queue big enough for all of
       a bank's credits would cost about 7,200 flops in the top. A steady
       stream of beats from further up the chain can also leave a bank no
       empty stage at all.
     - serious
     - An outbox per bank in the top, holding at most two beats per
       destination because the top passes credits on only while the outbox
       has room, and a marked empty stage for an outbox that has waited 16
       cycles.
     - No run aims at starvation. Synthesis of the top: 21,671 cells, about
       twice the plan
   * - A fill beat waiting in the hub for a credit of a bank whose fill
       buffer is held by busy slots can stay there for several overflow round
       trips, longer than the 200 ns fill interval.
     - moderate
     - ``fill_ready`` is high only while every bank has a credit left. A
       beat that waits 16 cycles behind turned beats holds the outboxes
       back, so it reaches its bank within about 90 cycles.
     - fill_race run: lookups 0 to 11 fabric cycles and 200 ns after a fill
   * - Accesses to a slot locked by an evict or fill waiting at stage 0 block
       every other slot of the bank for the length of the lock, up to an
       overflow round trip.
     - moderate
     - Accesses of a locked slot park.
     - fill_race run: other slots answered while evicts wait
   * - More than 8 accesses to a slot whose evict is held by ``evict_ready``
       fill the park queue, and the bank stops.
     - moderate
     - No fix in hardware. The interface states that the bank then takes no
       more requests until an entry leaves the park queue.
     - fill_race run: 80 accesses behind held evicts
   * - A fill of a slot whose evict is held by ``evict_ready`` fills that
       bank's fill buffer, and ``fill_ready`` falls for every bank. A map
       manager that waits for ``fill_ready`` before raising ``evict_ready``
       hangs.
     - moderate
     - The interface requires that ``evict_ready`` never waits for
       ``fill_ready``.
     - Not run. fill_race fills other slots of the bank while its evicts
       wait
   * - An evict is answered OK once its beats are in the evict buffer. A core
       reset then drops the beats not yet taken, although the map manager has
       the OK.
     - moderate
     - The interface states that after a core reset every evict whose last
       beat was not taken is lost, whatever its response.
     - core_reset runs with evicts in flight
   * - The bank's cells exceed the plan's 3,900 um2. Synthesis at
       ``PUB_DEPTH`` 4 gives 5,094 um2, which at 48% needs a bank about 167
       um wide, not 141 um.
     - moderate
     - ``PUB_DEPTH`` is 4, the smallest accepted depth. The outline is
       fixed at RTL freeze from the measured cell area.
     - depth sweep in synthesis. The outline is derived from the routed
       area, and the bank's final layout is at 47.5%
   * - A lookup accepted a few cycles after a fill of its slot counts as
       resident by its definition, yet it parks behind the fill's lock and
       can take well over 24 cycles.
     - moderate
     - The interface requires the 24-cycle bound in an otherwise idle engine
       and for the stated traffic without fills, not for every resident
       lookup.
     - workload run, fill_race run
   * - After one waited-class response of a slot, every access of the slot
       that arrives within the credit round trip parks, is answered on the
       waited class and parks the next one in turn. Eight lookups of one slot
       in a row then take about 16 cycles each and fill the park queue.
     - moderate
     - None in hardware for now, since order is kept and only that slot,
       and with a full park queue its bank, slow down. Answering such accesses on the waited class
       without parking them would keep the order at no cost, and is left
       open.
     - spill run: P-1 lookups at 0 to 4 cycles apart
   * - A parked access takes stage 0 in the cycle a new request arrives, the
       request then meets a write cycle, and its response leaves the bank
       one or two cycles late. At full rate every later response queues
       behind it, and the workload's worst resident lookup reached 26 core
       cycles.
     - serious
     - A request that can still leave stage 0 within one cycle of arriving
       goes ahead of parked accesses and fills, and a re-issued writer holds
       back a cycle behind a fresh update. Fills may then wait a few cycles,
       which does not change their order.
     - workload run: 22 core cycles

Protocol models
---------------

The pipeline model found these in the bank design as first planned. We
worked each one through the bank's RTL, and none is present there.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - P-1. Three lookups of an overflowed slot one cycle apart. The second
       parks at stage 2 after the third parked at stage 0, so answers leave
       out of order and the park queue overruns.
     - serious
     - Every access parks at stage 3 in pipeline order, on a park place
       reserved at stage 0.
     - pipeline model. spill run's model cases
   * - P-2. An unpromised update that does not fit, then two lookups of its
       slot. The lookups take both park places, and the update has none for
       ALLOC_WRITE.
     - serious
     - The update keeps the park place it reserved at stage 0.
     - pipeline model. spill run's model cases
   * - P-3. An update of an overflowed slot, then two lookups one cycle
       apart. The second lookup holds stage 0 unable to park, and the
       re-issued update never gets in.
     - serious
     - A blocked access leaves stage 0 marked to park, and a waiting access
       is chosen again every cycle.
     - pipeline model. spill run's model cases
   * - P-4. A lookup one cycle behind an update re-issued with its block
       answers before the update's fit check.
     - serious
     - The re-issued update marks its entry addresses-pending until it
       passes stage 2 again.
     - pipeline model. spill run's model cases, every lookup delay
   * - P-5. A lookup one cycle behind an update re-issued with the
       allocator's block answers before the update is answered.
     - serious
     - An entry that waits for the allocator parks every matching access
       until it is freed.
     - pipeline model. spill run's model cases, every lookup delay

Closure of the base design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The core trunk reached the overflow store's clock pin through 25
       buffers 40 um apart (750 ps), and every register of the strip was
       balanced to it: 931 ps of insertion at SS, the top's registers
       spread over 116 ps, the east partitions' registers 23 ps ahead of
       their launching registers, top setup +3.2 ps.
     - moderate
     - The trunk is built for M7 wires from BUFx12f and BUFx16f up to 100
       um apart, and each partition clock pin gets a BUFx12f per 20 ps by
       which its registers lead their launching registers (design plan,
       "Clock plan").
     - Sign-off timing of the top at 1caa82d: insertion 763 ps, setup
       +46.7 ps, hold +3.3 ps FF. Run record "Top clock tree", three
       attempts.
   * - Flat timing took the port budgets' reference register from all
       registers of the flattened design, partitions included, so port
       paths read 135 hold misses at FF (-29.1 ps) that sign-off did not
       have. Taken from the top's own registers alone it still chose
       another register near the mean than sign-off did, with a shorter
       common clock path: -3.4 ps on 20 evict ports at FF against sign-off's
       +3.3 ps.
     - moderate
     - Flat timing reads each clock's reference register from the
       constraints as the top's sign-off timing read them, in the same
       mode and corner, and judges port paths with register paths.
     - make check-flat-timing at 1caa82d: port paths +46.4 ps SS, +3.1 ps
       FF. Failing cases: a late fill input, no sign-off constraints.
   * - The design plan's sizes (bank 25,000, top 11,000, overflow store
       18,000 cells) were estimates made before the RTL. Synthesis gave
       34,863, 22,197 and 14,033, and the ECO caps had been written against
       the estimates.
     - minor
     - Planned sizes from synthesis with a breakdown by unit and the flop
       counts that depths and widths give (design plan, "Cells by unit");
       ECO caps from the placed cells of the routed base databases. The
       locked cell settings stay.
     - make cell-breakdown: each table adds up to the sign-off count.
   * - The overflow store's answers echo the line of their message, and no
       bank reads the echo. Two mutants of the echo (the access line, a
       spill queue's head line) survived the engine bench, which sees only
       the engine's ports.
     - minor
     - The partition links give what every answer carries in line, block,
       last and data. The store's own bench checks every answer beat
       against that table.
     - store bench, traffic and exhaust runs: both mutants caught ("echoes
       line 332" for 334)
   * - The store's spill credit counts were checked only up to the 3 beats
       that a spill queue ever holds inside the engine, where each outbox
       passes a bank at most two credits per destination. Two mutants that
       let a bank hold 9 credits survived.
     - minor
     - The partition links state that the store grants 8 spill credits per
       bank within 24 core cycles of its reset and that a bank never holds
       more than 8. The store's bench holds every spill queue full.
     - store bench, spill_full run: both mutants caught ("bank 2 holds 9
       spill credits")
   * - No rule bounded how soon a lookup parked behind an update of its
       slot is answered. A mutant that kept the first park entry waiting
       for an unrelated evict's block (a line bit of the park queue stuck)
       survived.
     - moderate
     - The interface specification bounds it: within 28 core cycles of the
       update while ``resp_ready`` is high, whatever evicts of other slots
       wait for.
     - fill_race run: 22 cycles at most, the mutant 33 to 34
   * - Outbox 3's owed-credit compare (``spill_owed != 2``) never sees 3:
       credits are forwarded only below 2, the bank sends only against a
       forwarded credit, and bank and outbox are reset on the same edges. A
       mutant of its low bit cannot change any output. Likewise the park
       queue's diagonal age bit is never read, and a spill-queue entry's
       gate need not open in reset, since an entry is read only after it is
       written.
     - minor
     - None: the RTL is frozen. The logic that no input reaches is listed
       here. Both mutants checks pass with these survivors (26 and 29 of
       30), so the sign-off pending list, which holds only what fails, has
       no row for them.
     - argument only (mutants 12 and 26 at the top, 4 in the store)
   * - A merge that grants response credits right after the top's reset,
       and a core side that takes one request in the first cycle of a core
       reset, change only timing that no port or partition relies on: a bank
       counts credits from the end of its own reset, and the request taken
       is answered RESET either way.
     - minor
     - None. The timing is free, and no rule was added.
     - argument only (mutants 5 and 21 at the top)

Release 1.0
-----------

These came from the first release runs and the checks made for the release
after them.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - At a release the sign-off command counts only a level's bench of
       record. For the overflow store that was the engine bench, which
       cannot see the store's echoed answer line or a spill credit count
       above 3, and it caught 25 of the store's 30 mutants (85% needed).
     - moderate
     - The store's own bench is the bench of record of both steppings'
       configurations. A workload run drives every message kind at least
       at the rate that the engine's workload puts on the store's links
       (``make link-rates``) and gives the store's power, and an
       alloc_sweep run takes, frees and takes again every block. The engine
       bench tests the store inside the top through the engine's own
       configuration.
     - store bench alone: 29 of 30, control 20 of 20; power 36.1 mW against
       34.9 mW from the engine's workload (run record "store bench")
   * - A stream of spilling updates into one bank runs at 0.121 a core
       cycle, against the one update every two cycles that the interface
       gives a bank on its own. The outbox's cap of two owed beats holds a
       bank to two spill beats in six cycles, and a spilling update sends
       about 2.7 beats. The design plan's reasons for 8 spill credits (two
       beats an update, an 8-cycle round trip) do not hold. A spill queue
       held at most 3 beats in the engine bench and 4 in the spill-depth
       harness, and 6 entries carry the measured rate.
     - moderate
     - None in this stepping, since the RTL is frozen. For a later
       stepping, the interface should state that the single-bank rating
       holds for updates that fit. Then either keep the cap and cut the
       queues to 6 entries (1,232 flops fewer, same rate, every run passes
       at 6), or raise the cap together with the outbox buffer and about 16
       credits to go past 0.37, which the bank's out link allows.
     - rate run: ``spill_updates_per_cycle`` 0.121 (bank 0 alone),
       ``spill_updates_per_cycle_all_banks`` 0.064; ``make spill-depth``
       with ``SPILL_DEPTH_CREDITS`` 4 to 8
   * - The committed sign-off excerpts named report files by absolute
       folders of the machine that built them, which a reader of the
       hand-off cannot follow.
     - minor
     - ``scripts/signoff_excerpt.py`` names them relative to the run's build
       folder, and stops on any other absolute path.
     - excerpts in ``runs/signoff/``; an excerpt made against the wrong
       build folder stops with "an absolute path outside the build folder"
   * - At the full request rate with the banks in turn, refitting updates
       can hold all four pending-update buffer entries of a bank while they
       wait for their blocks. The next update of that bank then waits at
       stage 0 for an entry, the bank's later requests wait behind it, and
       their responses leave the bank late. At one request per fabric cycle
       the response port never makes up the lost cycles, so resident
       lookups take 25 to 33 core cycles, over the interface's bound of 24.
       The workload run passes at its own seed (22 cycles) and fails at 9
       of 50 seeds. The design plan's latency budget ("Latency of a resident
       lookup") leaves out the wait for an entry.
     - serious
     - Release 1.0 shipped with it as an erratum (the RTL was frozen and the
       ECO must stay equal to it). Fixed in revision 1.1: no request that
       reaches stage 0 on time waits there for a buffer entry, a message
       place or an unclassified entry of its slot; it parks instead, and the
       request port stops before a bank's park queue can fill (design plan,
       "Waits of a new request" and "Request port hold"; rows under
       "Revision 1.1").
     - ``make bench-lookup-seeds`` fails: seeds 17, 25, 26, 29 and 31 give
       25, 30, 25, 26 and 26 cycles, and of seeds 1 to 50 the nine 17, 25,
       26, 29, 31, 35, 46, 48 and 49 fail. Traffic with the banks in turn in
       which bank 0's share is mostly updates of overflowed slots gave
       resident lookups of up to 127 cycles, again from stage 0 waiting for
       a free entry (an exploration not kept as a test). The bench of
       revision 1.1 keeps both: its workload run at those nine seeds and
       four more (34 on release 1.0) and its overflow_mix run (111, and 509
       behind a full park queue) pass at 22 on the revision, and so do
       workload seeds 1 to 200 (``make bench-lookup-seeds``, in CI)
   * - The bank's bench of record caught 26 of its 30 mutants and 17 of 20
       control mutants, one above each bar. Two survivors had a reachable
       input: updates at the bank's rated rate (mutant 14) and an access
       parked behind a FULL update while the park queue is full (control
       mutant 101).
     - moderate
     - The rate run drives a stream of updates into one bank at its rated
       rate and prints it (535.1 M/s against 533.6), and the exhaust run parks
       accesses behind FULL updates with the park queue full.
     - both mutants caught at c731581: the bank's mutants 27 of 30 and 18 of
       20 control
   * - Bank survivor 92 (control): the kind test in ``s3_reads`` stuck at 1.
       A line kind other than compressed enters stage 3 only through
       ``s2_reads``, because every op starts with kind 0 and nothing before
       stage 2 sets it. So a pointer line at stage 3 always belongs to a
       valid, unmarked, unforwarded read, and ``s3_pointer`` is the same
       with the test stuck.
     - minor
     - None. The test is redundant logic that the frozen RTL keeps.
     - ``make prove-stage3``: induction proof, and a counterexample to the
       false property that pointer lines never reach stage 3
   * - Bank survivor 9: ``in_kind_q != IN_BLOCK_DATA`` stuck at 0 in
       ``answer_pop``. The partition links give every single-beat answer
       (BLOCK_NUM, FULL, ENTRY_DATA, SPARE, SPARE_NONE) last set, so the
       term adds nothing for any answer that keeps to them.
     - minor
     - None. No input that keeps to the links reaches it.
     - argument only; the store's bench checks last on every answer beat
       against the links' table
   * - Bank survivor 5: the clock of the clock gate of pending-buffer entry
       3's low half inverted. Its flops then load at the falling edge of the
       cycle in which they are written, half a cycle early, with the same
       data. That shows only to a read of that half in its write cycle, and
       the bank never reads an entry then. An access that hits an entry
       not yet written waits at stage 0 or parks, so it forwards at stage 3
       at least three cycles after the write, a WRITE message leaves from
       stage 7 on, and an entry is copied to a holding register when it is
       freed. A monitor on a copy of the RTL, not kept, counted 125 writes
       of that half over the twelve bench runs and no read in a write
       cycle.
     - minor
     - None. A zero-delay simulation cannot show the fault.
     - argument and the monitor run
   * - Bank survivor 12: the compare of a buffer entry's line with the fill
       queue's head stuck at 0 in ``fill_clear``. Stage 0 still bounces the
       fill, so no fill overtakes an older update, but the fill is picked
       again every cycle ahead of queued requests while a spilled update of
       its slot waits to send its block. A lookup of another slot, waiting
       behind an update of its own, was then answered 29 to 63 core cycles
       after the update, where the interface allows 28 whatever a fill of
       another slot waits for.
     - moderate
     - None in the RTL, which is right as it stands. The fill_race run now
       sends such a fill behind four spills into bank 0 while the other
       banks keep the store busy, then an update and a lookup of another
       slot, and bounds the lookup.
     - fill_race run: worst 3 cycles, the mutant 29 to 63 (caught at
       fill_race seeds 1 to 9)
   * - Bank survivor 108 (control): ``s0_needs_msg`` stuck at 1 in the wait
       for message room. It changes only the re-issue of a parked lookup of
       an overflowed slot after the store's answer, which then also waits
       while eight messages are committed. That lookup is answered
       OK_OVERFLOW, so it is not a resident lookup, and the interface bounds
       no other latency of it. Traffic with the banks in turn and bank 0's
       share mixed from overflow lookups and updates gave the same results
       with and without the mutant in 12 mixes, and the bank reached eight
       committed messages there only where the lookups already missed their
       bound.
     - minor
     - None. The timing is unspecified.
     - argument and a sampled search; no test, the mutant survives

Revision 1.1
------------

These came from the revision that mends release 1.0's resident-lookup miss,
from the bench's new bounded runs, from probes on copies of the RTL and from
the layout of the revision.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Parking an update that finds no buffer entry moves its wait into the
       park queue, whose 8 places were sized for accesses of parked slots.
       With the banks in turn at the full rate a bank gets 0.19 requests a
       core cycle and takes spilling updates at 0.06 to 0.12, so in a mix
       that keeps needing the store the backlog grows until the bank stops
       at stage 0 again, for every later request.
     - serious
     - The bank raises ``rq_hold`` while fewer than three park places are
       free, and the request port drops ``req_ready`` until it falls. The
       requests already accepted reach at most two more places of that bank
       (design plan, "Request port hold"). The interface states the hold
       ("Request port hold").
     - overflow_mix run: 558.9 M/s taken, every resident lookup within 22;
       the lookup behind a full park queue 22 cycles after its acceptance
       (release 1.0: 111 and 509). A probe on a copy of the RTL counted no
       new request meeting a full park queue in the bounded phases at
       PUB_DEPTH 4, 6 and 8
   * - A new request also waited at stage 0 for a message place, which every
       access reserved there. In an overflow-heavy mix the message queue
       stays full while spill beats wait for the outbox, so resident lookups
       waited too.
     - serious
     - A new update or evict without a message place parks. A new lookup
       goes on without one; if its line is a pointer it parks at stage 3 to
       be read again, and accesses of its slot that follow it within three
       cycles park behind it. A parked access is eligible for re-issue only
       while a place is free.
     - overflow_mix and ordering runs; stage 3 proof (``make
       prove-stage3``) still proves its three properties and refuses the
       false one
   * - A new request behind an unclassified buffer entry of its own slot
       waited up to two cycles, one beyond the pad cycle of the fixed
       latency. In banks-in-turn traffic only a re-issued update can be that
       close ahead of it.
     - moderate
     - The request parks behind the update instead.
     - the twelve runs and the lookup bound of the fill_race run (28
       cycles after the update) pass
   * - With 8 park places and the hold at 5 committed, the sustained workload
       raised the hold in 36 of seeds 1 to 200, for 2 to 10 cycles, and was
       taken at 794.4 to 799.8 M/s. Updates waiting for a block or the
       allocator commit up to 6 places of a bank there.
     - moderate
     - 12 places and the hold at 10.
     - ``make bench-lookup-seeds``: seeds 1 to 200 at 800.0 M/s, worst
       resident lookup 22; a probe saw no hold in any of them
   * - The exhaust run's FILL_STATUS check expected the latched slot among
       the fills counted or possibly counted in the 200 ns before the last
       of them. A possibly counted fill that is not counted leaves an older
       counted fill latched; the revision showed it at seed 5 (slot 0x017,
       the 22 later fills each possibly counted and none counted).
     - minor (bench)
     - The window closes only at a fill that is surely counted.
     - exhaust runs at seeds 5, 15 and 29
   * - The spill run at PUB_DEPTH 8 ran into the bench's 60 us watchdog
       while its cases, which scale with the buffer, were still being sent,
       on release 1.0 as on the revision.
     - minor (bench)
     - The spill run's watchdog is 150 us, as the reset sweep's, since its
       new phase takes it to 58 us at depth 4. ``make bench-depths`` runs
       the rate, workload, overflow_mix and ordering runs at 6 and 8, not
       the spill run.
     - the spill run at PUB_DEPTH 8 on the revision: passes at 68 us (run
       by hand, not in CI)
   * - Placed again from the new netlist, every pin of the bank moved, and
       the top's eastbound beat paths into bank 2 missed setup by 75 ps on
       global routes.
     - moderate
     - The bank's floorplan places release 1.0's pins from a table of its
       floorplan (``flow/bank/pins.txt``, written by
       ``scripts/pin_table.py``, which stops on a pin it cannot read), and
       only ``rq_hold`` anew.
     - the revision's bank floorplan: none of release 1.0's 438 pins moved;
       ``rq_hold`` on the north edge
   * - A spine reset register placed beside a partition pin overlapped a tap
       (DPL-0033 in placement), and two others found no earlier clock within
       40 um, so their paths into banks 1 and 2 missed by 26 and 29 ps on
       global routes.
     - minor
     - The register steps east past a fixed cell; the earlier clock may come
       from up to 80 um where none is within 40.
     - top placement and route logs of the revision
   * - The tree builder left a buffer in the channel between banks 1 and 2
       that drove leaves in both spines; once routed a clock pin saw 185 ps
       against the 80 ps limit, and a register behind it launched late enough
       to miss setup on global routes. A hold buffer of the global-route
       repair drove a net that the router took round a partition, at 272 ps
       against 160.
     - serious
     - On global routes each clock net with a pin over 100 ps gets a buffer
       for its pins north and one for those south of its driver; after
       detailed routing the top repairs on its extracted wires.
     - top final stage: no pin over its limit, setup +53.8 ps, hold +26.4 /
       +9.2 ps
   * - The bank's mutant sample of the revision caught 25 of 30 at first (85%
       needed). Survivor 19 inverts bit 0 of the block number written into a
       buffer entry at stage 6; a later update of the slot that takes the
       storage state from that entry then writes its block into another
       slot's.
     - moderate
     - The spill run sends a second update that does not fit either, 1 to 12
       cycles behind one that spills, among 24 slots held as blocks, and
       reads every entry back before and after the slots refit.
     - with every bank so mutated the phase gives 42 errors. Sign-off
       mutates bank 0 alone, which the phase reaches at three spacings, and
       19 still survives there; the sample then catches 26 of 30 (the phase
       caught survivor 27)
   * - Bank survivor 13: the fill queue head's compare with a buffer entry
       stuck at 0 in ``fill_clear`` (release 1.0's survivor 12). The fill is
       picked and bounced at stage 0 every cycle while its slot's update
       holds an entry. A lookup of another slot behind an update of its own
       now parks, and parked accesses go ahead of fills, so the fill_race
       run's bound no longer sees the lost cycles.
     - minor
     - The fill_race run ends with 16 rounds in bank 0 in which a fill
       waits for its slot's spilled update while a refitting update, three
       or four evicts of other slots and a lookup of the updated slot arrive
       back to back. The evicts leave stage 0 two cycles apart, so the
       lookup waits in the request queue, and it must be answered within
       28 core cycles of the update (added after release 1.2).
     - fill_race run: worst 10 cycles, the mutant (bank 0 only) 35 to 73 at
       seed 6 and 55 to 105 at seeds 1 to 9. Sign-off's bank sample then
       catches 28 of 30
   * - Top survivor 26: ``pq_valid[1]`` inverted in the park order of a late
       insert (an unpromised update that parks at stage 7), in
       ``older_next[1][late_index]``. With a same-slot access in entry 1 both
       versions give 0, since the line compare is false. They differ only
       where entry 1 holds another slot or is free, and the order matrix is
       read (``park_same``, ``older_same``) only between two live entries of
       one slot. Every insert rewrites its entry's row and column, so the
       changed bit is rewritten before it can be read. The mutant is
       equivalent, although sign-off's prover does not settle it.
     - minor
     - None. No input reaches it.
     - argument, and a shadow of the order matrix on a copy of the mutated
       RTL (bank 2) checked every cycle at both reads over the twelve runs:
       the mutated bit written differently 21 to 24 times a run, no read
       differs, and every log line matches the real RTL's. The ordering
       run's store-full phase does park an evict in entry 1 beside a late
       update of its slot. The mutant survives
   * - The revision's bank holds 3,730 more cells than release 1.0 (579 um2
       more cell area), most of them in the park queue of 12 places, whose
       every pair of entries compares lines. In release 1.0's outline its
       utilization is 51.9%, against the specification's 48% (2 points
       allowed).
     - moderate
     - Fixed in revision 1.2 (024492f, c790c9d): the park queue has 9
       places and the hold rises at 7 committed, one above the workload's
       deepest commitment (design plan, "Request port hold"). Tried first,
       in the layout of the bank alone: the router's slack-for-area and
       few-cell repair settings (with 12 places 50.6% placed against 50.8%,
       with 10 places 50.2% final either way), clock gates inferred
       by synthesis (149 um2 less at synthesis, but gates outside the
       wrapper that the specification asks for), clock gates on the park
       entries through the wrapper (20 um2 less at synthesis) and 10
       places (48.7% placed, over the target). The bank's repair on global
       routes now aims for 35 ps, since the smaller netlist finished at
       +26.4 ps with the 10 ps aim.
     - trial layout of the bank with 9 places at 8 threads: 47.6% placed,
       49.2% final, setup +54.2 ps and fast hold +10.7 ps in the final
       stage's report; the workload at seeds 1 to 200 and the bench pass.
       Release 1.2 (96ffbe0): the clean sign-off of 0cb3d74 and the
       release runs pass on both steppings, bank 49.2% base and 49.4% ECO
       (run records "Bank utilization after release 1.1" and "Release
       1.2")

Release 1.2
-----------

These came from probes on copies of the RTL of revision 1.2 after its release,
with scratch harnesses that are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Top survivor 93 (control): ``mid_rst_n`` inverted in the reset of
       ``west_starving_mid``. Out of reset the register then stays 0, so
       ``hold[2]`` is always low and ``hold[3]`` follows only
       ``starving[2]``. Outboxes 2 and 3 no longer hold back for a starving
       outbox 0 or 1 or for a fill beat waiting in the hub, while outboxes 0
       and 1 still hold for the fill. A port would only see it if banks 2 and
       3 and the store's answers kept every westbound cycle at the hub busy
       with turned beats for about 200 core cycles, so that a fill missed the
       fill interval. Each of those outboxes passes at most two message beats
       in six cycles and the answers are bounded by the accesses that the
       park queues hold, so the chain stays near 80% busy and gaps come
       within a few dozen cycles. No rule of the interface bounds how long an
       outbox waits.
     - minor
     - None. The hold stays the starvation guard of the design plan ("Chain
       entry"), and no run at the ports can catch the mutant with the traffic
       that the request port takes.
     - argument, and a search on copies of the RTL with a harness not kept:
       banks 2 and 3, 1 to 3 or all four loaded with lookups and updates of
       overflowed slots and spilling updates, fills into banks 0 and 1 and a
       lookup of each one fill interval later, 96 runs per design. Worst
       fill wait in the hub 34 core cycles unmutated and 52 mutated, worst
       starvation flag of outbox 0 or 1 22 and 46 cycles, every run passes.
       The mutant survives
   * - Top survivor 106 (control): ``scanning`` stuck at 1 in
       ``scan_advance``. The walk of RESET answers then also steps over clear
       tags while it is not scanning. During ``fab_core_reset`` the reset
       branch wins, and with ``answers_pending`` low or ``scan_done`` set the
       index is reloaded at the next core reset before it is used. What is
       left are the two to four fabric cycles after the core reset ends and
       before the fabric side leaves STOP (``fab_stopped``). The table cannot
       gain a tag then: ``req_ready`` is low from the second cycle of the
       reset, the last tag accepted reaches the table two cycles later, and
       the reset lasts at least 16 fabric cycles. ``scan_load`` still waits
       for ``scanning`` and the walk still stops at every set tag, so the
       RESET answers are the same and in the same order. The walk and the
       rise of ``req_ready`` come up to four cycles sooner when the lowest
       tags are clear.
     - minor
     - None. The interface bounds the rise of ``req_ready`` only from above
       (1,100 core cycles) and behind the last RESET answer, and both hold.
     - argument, and a monitor on a copy of the mutated RTL in the
       core_reset (seeds 7, 12, 21 to 24), reset_sweep and random runs: 136
       early steps, all in the STOP window and none over a set tag, and no
       tag set after a core reset ended. The first 28 walks of the reset
       sweep each ended 2 to 4 fabric cycles sooner, the length of the
       window. The mutant survives
   * - A lookup parked behind a refitting update of its slot in bank 0, with
       two evicts of other slots of bank 0 behind it, was answered 29 or 30
       core cycles after the update at four of six seeds while banks 2 and 3
       took lookups, updates and spilling updates of overflowed slots as fast
       as the request port allowed (30 for slot 0xAFC at seed 15). Bank 0
       answered it 19 cycles after the update, as without the load, but the
       merge pushed it into the response FIFO 12 cycles late, behind
       waited-class answers of the other banks, while the FIFO sat at its
       threshold. The interface gives 28 cycles whatever the other banks are
       sent.
     - moderate
     - Open. Either the interface's wording of the bound or the merge's
       order must change. The second is an RTL change and would make a new
       revision, and neither is made in revision 1.2.
     - harness not kept, unmutated RTL: 30, 29, 30, 29, 27 and 23 cycles at
       seeds 15 to 20, 19 at every seed without the load. The fill_race run
       has no other traffic and sees 22

Revision 1.3
------------

A reading of the response merge and the request port hold against the
interface after release 1.2 found these. Revision 1.3 changes the top only.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - R14. An answer after a wait had no bound while the fabric sent
       requests that the pipeline answers. The merge wrote it only into a
       cycle left free by another request answered otherwise, or while the
       response FIFO looked nearly dry, which at two requests in three fabric
       cycles or more it never does. After a refitting update and a lookup
       of its slot, a stream of lookups into the other banks left both
       unanswered for as long as it lasted.
     - serious
     - Slot tokens (design plan, "Answers after a wait"). The fabric side
       writes a token into the request FIFO in a cycle without a request, or
       keeps ``req_ready`` low for one cycle when the merge has waited past
       1,024 counted cycles, and the token's own response cycle is free for
       the answer. The interface states the bound, now 2,870 core cycles after
       the bank's answer for map traffic.
     - codec run of record, waited_stream phase, and ``make
       bench-lookup-seeds`` at seeds 1 to 200: on revision 1.2 the
       refitting update is still unanswered at the end of a stream of 3,470
       core cycles, at 800 and 533 M/s; on revision 1.3 within 1,129. The
       parked_probe phase (seeds 2 and 16 to 21): 18 to 23 cycles after the
       update
   * - R15. A write through the port-idle path ignored the slots that were
       due, so two answers written just ahead of a pipeline response at a
       low rate could push it one fabric cycle later.
     - moderate
     - A port-idle write now needs no request due in the next two cycles,
       derived in the design plan. Below the full rate the soft tokens serve
       instead.
     - the rate run's low-rate sweep (banks in turn at one request in 2 to
       5 fabric cycles, eight clock phases): every resident lookup at 22 on
       both revisions, so the case was not seen reached
   * - R16. A counted-fill report (a waited-class beat with status RESET)
       popped only where an answer could be written, so under R14's stream
       FILL_STATUS was not updated and the beat held its bank's waited
       credit.
     - moderate
     - Such beats pop in any cycle in which no waited-class answer is
       written, in a round robin of their own.
     - codec run of record, waited_stream phase: twelve pointer fills
       during the streams; on revision 1.2 FILL_STATUS not updated and
       ``fill_ready`` low 3,188 cycles, on revision 1.3 never low
   * - R17. The request port hold's "requests accepted before it falls
       still find room" holds only for traffic whose slots take the banks in
       turn, and the interface still gave 12 park places in one row.
     - minor
     - The interface qualifies the claim, says what other traffic sees (a
       request may wait in the bank for a place, nothing is lost), and gives
       9 places throughout.
     - interface text, and the overflow_mix run's 800 requests to bank 2
       alone at the full rate, every answer checked (249.8 M/s taken)

Revision 1.3's mutant sample of the top leaves 26 of 30 and 17 of 20 in
control logic caught, with the bench of record that includes the runs above
(``make ci``'s sign-off of lock, design, bench, coverage and mutants on
968b99c). Survivors 5, 12, 21 and 26 are the mutations that release 1.2's
sample left under the same numbers, with the reasons given there, and
control survivors 94 and 107 are release 1.2's 93 and 106. Control survivor
90 sets ``token_pending`` to 0 in the merge's reset, where it is already 0,
so it equals the design.

Revision 1.4
------------

A reading of revision 1.3 against the interface found these, each shown at
the ports with legal traffic. Revision 1.4 changes the bank and the top.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - failing case
     - severity
     - fix
     - covered by
   * - R18. A second fill of a slot hung the requests of the slot that came
       between the two fills. A request marked younger than the first fill
       kept its mark after that fill, and the second fill then counted an
       unmarked request behind it as older and waited for it, while that
       request waited for the marked one and the marked one for the fill.
     - serious
     - Every copy of the after-fill mark (request queue, stages 0 to 3, park
       queue) is cleared in a cycle in which no fill of its slot is queued
       (design plan, "Fills and the fill interval").
     - fill_race run of record, phase of two fills of one slot (the
       directed case and ten random ones): on revision 1.3 tags 49 and 177
       unanswered after 5,000 core cycles; on revision 1.4 answered
   * - R19. ``l2p_bank_fifo`` took the distance of a place from the read
       pointer inside a 32-bit size cast, which widens the subtraction, so
       places before the read pointer read as empty once the contents
       wrapped. The bank's searches of its fill and request queues then
       missed queued fills and requests: a request could pass a fill it must
       follow, and a fill and two requests could wait for each other.
     - serious
     - The distance is a variable of the pointer's width. No other size cast
       of a narrow difference is in the RTL.
     - fill_race run of record, fill queue wrap phase (bank 1's fill queue
       holding beats across its last place, 16 arrival times and 8 random
       cases): on revision 1.3 tags 128 and 216 unanswered; on revision 1.4
       answered
   * - R20. Updates of one slot in a row were taken at 58 M/s. A request
       that matched an unclassified entry of its slot parked, and an update
       two cycles behind the previous one of its slot always did, so the
       slot's updates went through the park queue one at a time.
     - moderate
     - A request two cycles behind the update forwards from the entry
       provisionally and parks at stage 3 only where the update parks; one
       a cycle behind parks (design plan, "Pending-update buffer"). A
       provisional update that parks hands the youngest mark back to the
       entry that it forwarded from.
     - rate run of record, one-slot phase, and ``+test=one_slot_updates``:
       58.2 M/s on revision 1.3, 533 M/s required
   * - R21. Forced slot tokens cost about three request cycles for each
       answer after a wait, and two could be in flight. The merge ended its
       request when steering passed any token on, 14 cycles before that
       token's free cycle reached it, and a soft token written just before
       the fabric side saw a toggle ended the request on one side only.
     - moderate
     - The fabric side marks the token that answers a toggle, the merge
       ends its request only when that token's cycle reaches it, and asks
       again only while an answer still waits. Bounds grow to 2,870 and
       2,898 core cycles.
     - rate run of record, forced-token phase: 45 request cycles for 16
       answers and tokens 2 fabric cycles apart on revision 1.3; at most
       one cycle an answer and none closer than six required
   * - R22. ``scan_en`` was held constant by case analysis in both sign-off
       modes, so its paths to the scan flops and clock gates had no setup
       or hold check, though the design plan says it is timed as an input in
       scan_shift.
     - moderate
     - Every level's scan_shift times it as an input with the scan ports'
       4 ns budget against the core clock, in both steppings, and the
       layout's repair sees its hold. At the top both clock ports take one
       tester clock in phase, so its paths to the fabric clock's flops are
       timed at the tester's period, and only register paths between the
       domains keep the crossing bound.
     - sign-off in scan_shift of every level (run records "Scan enable
       timed in scan_shift" and "Revision 1.4, second layout")
