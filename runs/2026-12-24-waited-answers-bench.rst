Answers after a wait: bench before the RTL change
=================================================

The bench gained checks on answers after a wait before revision 1.3's RTL
was written, and was run on revision 1.2's RTL (7107a2a) to see them fail.
Every bounded run now times each kind of answer after a wait once per bank
in an idle engine at its end, holds the loaded answers to that latency plus
``WAIT_BOUND`` and parked accesses to ``PARKED_BOUND`` after the previous
answer of their slot, and prints ``FIGURE waited_answer_cycles_max``. New
work in the runs of record:

==============  =========================================================
run             added
==============  =========================================================
waited_stream   (new) in bank 0 a refitting update with a lookup
                of its slot behind it, a spilling update with the bank's
                spares used up, a lookup and an evict of an overflowed
                slot, each at the head of a stream of lookups of
                compressed slots of banks 1 to 3 lasting 2,600 fabric
                cycles, at 800 and at 533 M/s, and twelve counted fills
                whose FILL_STATUS count and ``fill_ready`` are judged the
                same way
parked_probe    (new) a lookup parked behind a refitting
                update in bank 0 with two or three evicts behind it, while
                two or three other banks take lookups, updates and
                spilling updates of overflowed slots as fast as the port
                allows
rate            banks in turn at one request in 2, 3, 4 and 5 fabric
                cycles, bank 0's share mostly waiting on the store, in
                eight passes that move the fabric clock by an eighth of a
                core cycle; every resident lookup at most 24
overflow_mix    800 requests to bank 2 alone as fast as the port takes
                them, every answer checked and all answered
==============  =========================================================

The sign-off's design check allows at most 12 runs of record, so both new
runs were then folded into the codec run of record (seed 2, the probe at
seeds 2 and 16 to 21), and remain as ``+test=waited_stream`` and
``+test=parked_probe`` for ``make bench-lookup-seeds`` and by hand. As
separate runs, on revision 1.2 the bench passed 13 of 14 runs and
waited_stream failed. The bounds were first set at 1,995 core cycles and
then to the interface's derived 2,660 (parked 2,688), and the run fails the
same way at both:

=================================  ============  ==================================
waited_stream, revision 1.2        idle          behind the stream (800 and 533 M/s)
=================================  ============  ==================================
refitting update                   46            none by the stream's end, 3,470
                                                 cycles after acceptance; answered
                                                 at 3,494 to 3,497
lookup, evict of overflowed slot   45 to 46      the same
spilling update, spares used up    82            none by the stream's end (3,469)
counted fills 0 to 7               10            FILL_STATUS still 1 when read at
                                                 the bound (1,995, then 2,660)
``fill_ready`` low, longest        0             3,188 cycles
=================================  ============  ==================================

On revision 1.3 (the RTL of the next commit, copied uncommitted) every run
passes. Behind the stream at 800 M/s the refitting update, the overflow
lookup and the evict come at about 1,092 core cycles and the spilling update
at 1,129, the parked lookup 1,064 after its update; at 533 M/s all come
within 74 to 110. ``fill_ready`` never falls. The low-rate sweep's worst
resident lookup is 22, the one-bank run is taken at 249.8 M/s with its last
answer 66 core cycles after the last acceptance, and parked_probe's lookup
comes 19 to 29 cycles after its update. ``make bench-lookup-seeds`` and
``make bench-depths`` pass (waited_stream at PUB_DEPTH 6 and 8 included).

=============  =========================  ==========================
run, rev. 1.3  resident lookup, worst     answer after a wait, worst
=============  =========================  ==========================
workload       22                         722
rate           22                         359
overflow_mix   22                         386
fill_race                                 373
waited_stream  22                         2,154
parked_probe                              83
=============  =========================  ==========================

The general check in workload, rate, overflow_mix and fill_race is stricter
than the interface, whose bound assumes that the request's bank and the
store get nothing else meanwhile; revision 1.3 passes it anyway. Idle
latencies are timed per kind and bank on fixed slots, not by re-running the
very request. Each counted fill is judged by one FILL_STATUS read just
before its deadline, so the check can fail up to about 13 cycles early;
regular reads would free response cycles and let revision 1.2 through.
Four of the new checks were not seen failing: a kind without idle timing, a
lookup that does not park, no FILL_STATUS read seeing the fill in the idle
engine, and a deadline read accepted too late. The others were seen failing
on revision 1.2 or with a deliberately bad setting (PARKED_BOUND of 10, a
stream of 1,200 cycles, ``resp_ready`` dropped before the one-bank drain).

The waited_stream run's parked lookup comes 2,154 cycles after acceptance
against 64 in an idle engine, 2,090 more. Its answer reached the merge
only after the update's had left it (1,064 cycles between the two, about
the forced-token wait), so the merge's wait started again for it. The
interface therefore bounds such an access from the previous answer of its
slot.
