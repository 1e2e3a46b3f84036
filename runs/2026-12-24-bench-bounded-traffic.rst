Engine bench with bounded traffic, on release 1.0
=================================================

The engine bench of record gains the traffic under which the interface
specification bounds resident lookups ("Sustained rate and latency"): banks
in turn, any rate up to one request per fabric cycle, any mix. It was run on
the RTL of release 1.0 (7701bf6) before the RTL changed, in a checkout of
that commit with the new bench files, ``make bench`` at 8 threads.

Runs
----

The bench keeps twelve runs. Two pairs of runs were merged so that two new
ones fit: core_reset now runs seeds 7 and 12 in turn, random seeds 10 and 11
(``+more_seeds``; the first segment repeats the old single run exactly).

* workload: the sustained workload at seed 1 and then at seeds 17, 25, 26,
  29, 31, 35, 46, 48, 49, 112, 149 and 191, each segment remapping the 1,024
  slots from its own seed. The rate figure is the slowest segment's.
* overflow_mix, first phase: 2,000 requests, one per fabric cycle, banks in
  turn; bank 0's share is mostly updates that spill or refit and updates and
  lookups of slots held as blocks, the other banks carry lookups and updates
  that fit. The rate is printed (``overflow_mix_rate_mps``), not judged.
* overflow_mix, second phase: with ``evict_ready`` low an evict of slot X of
  bank 1 waits, bank 1's next fourteen requests access X (more than its park
  queue holds), its fifteenth is a resident lookup of slot Y, banks in turn.
  Y is held to 24 core cycles from its acceptance, whenever that is.
* ordering: 48 cases in all four banks in which an update U finds every
  pending-update buffer entry busy behind PUB_DEPTH + 2 updates of other
  slots that need the store, followed at once by lookups, a second update,
  an evict and a fill of U's slot, checked against the interface's order and
  outcomes; four more with the store exhausted (U answered FULL).

Every run with bounded traffic fails on a resident lookup over 24 core cycles
and prints ``FIGURE resident_lookup_cycles_max``. The twelve runs took 16.3 s
of CPU together (the minimum of three timings), against 10.0 s before.

Results on release 1.0
----------------------

=========================  =======  =================================================
run                        verdict  worst resident lookup, core cycles
=========================  =======  =================================================
workload (13 seeds)        FAIL     34 (seed 149); every seed but 1 over 24: 17: 26,
                                    25: 30, 26: 25, 29: 25, 31: 26, 35: 25, 46: 25,
                                    48: 25, 49: 31, 112: 30, 191: 25; rate 800.0 M/s
overflow_mix               FAIL     111 in the mix (1,214 of 1,281 over 24, at 577.2
                                    M/s); Y answered 509 cycles after acceptance;
                                    510 in the second phase
ordering                   PASS     (no bounded traffic)
the nine other runs        PASS     rate run 22
=========================  =======  =================================================

``make bench-lookup-seeds`` (workload seeds 1 to 200, one run each) failed
at 38 seeds in 95 s, worst 34 at seed 149; of seeds 1 to 50 the nine 17, 25,
26, 29, 31, 35, 46, 48 and 49. ``make bench-depths`` (PUB_DEPTH 6 and 8, the
rate, workload, overflow_mix and ordering runs) failed overflow_mix at both
depths (worst 457, at 606 and 607 M/s) and passed the others (workload 22).
With the bound lifted in a scratch copy, the failing runs passed every
other check, so release 1.0 answers these runs correctly and only late.

Each new check was seen to fail once on a broken copy of the bench (bound
lowered to 15, segment rate threshold raised, resident-lookup counts raised,
wrong status forced for U and for the lookup behind it, the racing-fill
model switched off or given a wrong line, no waiting evict found), and
``+expect_pub_depth=6`` on the depth-4 bench fails on PARAMS.

The exhaust run's FILL_STATUS check took the latched slot to be one of the
fills counted or possibly counted in the 200 ns before the last of them. A
possibly counted fill that is not counted leaves an older counted fill
latched, which the revised RTL showed at exhaust seed 5 (slot 0x017 latched,
the 22 fills after it each possibly counted and none counted). The window now
closes only at a fill that is surely counted.
