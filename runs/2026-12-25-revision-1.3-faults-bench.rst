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

RESULTS

Unchecked
---------

UNCHECKED
