Faults of revision 1.3: bench cases before the repair
=====================================================

The review of revision 1.3 reported four faults: a second fill of a slot
hangs the requests of the slot that came between the fills, bank FIFO places
read as empty once the contents wrap, updates of one slot in a row are taken
at 58 M/s, and forced slot tokens cost about three request cycles per answer
after a wait. We added a bench case for each at the ports, ran them on the
revision 1.3 RTL as it is (54543a2) to see them fail, and left the RTL
alone. The repairs come later, and these cases are what they must pass.

New phases
----------

The runs of record stay twelve. Items 1 and 2 are phases at the end of the
fill_race run, items 3 and 4 at the end of the rate run. Item 3 is also a
test of its own (``+test=one_slot_updates``), and one line in the rate run
calls it, so it can leave the rate run alone if its repair does not land.

==========================  ==========  ==================================================
phase                       run         traffic and rule
==========================  ==========  ==================================================
two fills of one slot       fill_race   slot 0x4B7 as reported: fill A, UPDATE tag 99, LOOKUP
                                        tags 49 and 177, fill B 17 core cycles after A, then
                                        ten random cases (random slot, 1 to 4 requests,
                                        fill B 5 to 31 core cycles after A). Every request
                                        answered within 5,000 core cycles, each seeing the
                                        slot wholly before or after each fill in fill order,
                                        and lookups after the fill interval see fill B
fill queue wrap             fill_race   bank 1 as reported: padding fills so that the fill of
                                        0x039 takes place 1, UPDATEs 81, 54, 161 and 211 of
                                        four other slots, a plain fill of 0x079 that needs
                                        a block, LOOKUP 128 of the unmapped 0x085 with the
                                        first beat of its plain fill and UPDATE 216 of 0x085
                                        one fabric cycle later. The fill of 0x085 is sent
                                        at 16 shifts from -2 to +1.75 ns, then eight random
                                        cases. Every request answered within 5,000 core
                                        cycles, and lookups after the fill interval see
                                        both fills
updates of one slot         rate (and   3,000 UPDATEs of one compressed slot, entries 0 to 7
                            its own     in turn, PA base plus 0 to 3, every fabric cycle;
                            test)       then 1,000 at random entries. Accepted at 99% of
                                        533.6 M/s at least
forced slot tokens          rate        16,000 lookups at 800 M/s, banks in turn, 64
                                        compressed lines a bank, one in 1,000 of an
                                        overflowed slot; 8,000 more with that spacing
                                        random; twice, twelve overflow lookups among the
                                        first twelve requests and after 730 fabric cycles
                                        one cycle in 70 idle. ``req_ready`` low with a
                                        request presented at most once per answer after
                                        a wait, for single cycles at least six apart
==========================  ==========  ==================================================

A case whose requests stay unanswered is reported with its tags, and the
engine is then reset so that the run can go on. The scoreboard now lets up
to three racing fills of a slot float at once, applied in fill order, and
treats a request accepted within the fill interval after a racing fill as
free to come before or after it (interface specification, "Fill interval").
A racing fill may be plain if its PAs fit in a line.

Results on revision 1.3
-----------------------

All twelve runs of record were run with the bench built at PUB_DEPTH 4 as
sign-off builds it (``make build/bench/obj/bench``, then each run by hand).
Ten pass. fill_race and rate fail, on the new phases alone, and
``+test=one_slot_updates`` fails on its own. The new phases fail as
reported:

==========================  ==============================================================
phase, revision 1.3         failing lines (fill_race seed 6, rate seed 4)
==========================  ==============================================================
two fills of one slot       ``two fills of slot 4b7: unanswered 5000 core cycles on: tags
                            49 (slot 4b7 opcode 0) 177 (slot 4b7 opcode 0)``, tag 99
                            answered; random cases 0 and 1 of ten hang the same way
fill queue wrap             ``fill queue wrap in bank 1, fill shifted -1.75 ns: unanswered
                            5000 core cycles on: tags 128 (slot 085 opcode 0) 216 (slot
                            085 opcode 1)``; the other 15 shifts and the eight random
                            cases are answered
updates of one slot         ``updates of slot eda accepted at 58.2 M/s, below the rated
                            533.6 M/s``, and 58.8 M/s at random entries
forced slot tokens          ``req_ready low in 45 cycles with a request presented for 16
                            answers after a wait`` (797.76 M/s), 15 cycles for 8 answers
                            at random spacing; after the twelve overflow lookups low at
                            153,443.561, 153,446.061 and 153,451.061 ns among others,
                            10 lows closer than six cycles, fewest 2 apart (the second
                            pass keeps six apart)
==========================  ==============================================================

======================================  ============  ============  ==========
figure                                  PUB_DEPTH 4   PUB_DEPTH 8   should be
======================================  ============  ============  ==========
``one_slot_update_rate_mps``            58.2          58.2       533
``forced_token_cycles_per_answer``      2.81          2.81     1 or less
``forced_token_gap_min_cycles``         2             3        6 or more
======================================  ============  ============  ==========

The reported trace of item 1 is followed closely. In the fill_race run fill
A of 0x4B7 is taken at 56,558.457 ns, tag 99 2.4 ns later (0.26 ns in the
report), tags 49 and 177 5.0 and 12.5 ns after tag 99, and fill B 15.93 ns
(17 core cycles) after A. Tag 99 is answered OK_OVERFLOW 35 ns after fill A
(32.8 ns in the report), and tags 49 and 177 are answered RESET only by the
core reset that ends the case.

In the fill queue wrap case, a probe of bank 1's fill queue in a scratch
copy of the bench (outside the repository) showed read pointer 2 with four
beats held, the block-needing fill of 0x079 in places 2 and 3 and the fill
of 0x085 in places 0 and 1, as in the report. The lookup is marked as
younger than the fill only if it reaches the bank in the cycle of a fill
beat, which is why the case sweeps the fill's time: at this seed's clock
phase one shift of the sixteen hits that cycle.

At PUB_DEPTH 8 (``make build/bench_depth_8/obj/bench``, fill_race, rate and
one_slot_updates by hand with ``+expect_pub_depth=8``) every new phase fails
too, but item 1's reported slot 0x4B7 is answered there. Only random case 5
of ten hangs (``two fills of slot d5e, random case 5: unanswered 5000 core
cycles on: tags 204 205 206``). The wrap case hangs at shifts -1.50 and 0.00
ns. The rate run fails on the same lines as at depth 4, the twelve overflow
lookups with one low cycle three cycles after another.

The runs of record took 33.3 s together, one after another, fill_race 4.0 s
and rate 6.3 s of it. A first version of the scoreboard change settled a
racing fill before judging the request being answered, and the ordering run
then failed 18 checks on evicts accepted before a racing fill. Now the
request being answered also holds the fill open when it was accepted within
the fill interval, and ordering passes as before.

Unchecked
---------

The repaired RTL was not run here. As a check that items 1 and 2 pass once
repaired, the two minimal repairs of the review (the occupancy difference
taken in the pointer width, and each park entry's after-fill mark kept only
while a fill of its line is queued or running) were applied to a scratch
copy outside the repository. By a slip in the build order, that copy was
built with an earlier state of the bench, before the wrap case's sweep of
the fill time (one fill time only) and before the last scoreboard
correction. With it, fill_race passed on the repaired copy, the directed
and random cases of both items included, and the probe showed the wrap
there too. Its ordering run failed on the scoreboard fault that the last
correction removes (the same 18 lines as on revision 1.3 with that bench).
The final bench was not run on the repaired copy. Items 3 and 4 have no such
repair and were only seen to fail.

The fill queue wrap case hangs revision 1.3 at one fill shift of sixteen at
the fill_race run's seed, and none of its random cases did. Another seed
moves the fabric clock's phase and may need another shift. ``make
bench-depths`` (PUB_DEPTH 6 and 8) and ``make bench-lookup-seeds`` were not
run, and sign-off was not run.
