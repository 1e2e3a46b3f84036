Bank utilization after release 1.1: a park queue of 9 places
=============================================================

Release 1.1 (a9d4a98) puts the bank at 51.9% utilization (52.2% after the
ECO) in release 1.0's outline of 168.9 x 112.5 um, against the
specification's 48% with 2 points allowed. Placed, it stood at 50.8%, where
the floorplan check wants the target or less. The cause is the park queue
of 12 places (3,730 cells and 579 um2 more than release 1.0). Every trial
below started from the synthesis or floorplan of the release's clean build
and ran the bank's layout stages alone, at 8 threads, on 5dff45f with the
change named; figures are from the stages' own reports and the own targets
check (``scripts/check_targets.py``) on the final DEF. None of them is a
sign-off run.

Where the area is
-----------------

The bank's final cells are 6,902 um2 with taps: 2,772 um2 in 7,594 scan
flops, 872 um2 in 7,459 AO32 cells, which mostly build the read and write
selects of the queues and entries (1,973 of them feed a flop directly), 341
um2 in 2,950 buffers. Timing-driven placement adds 472 um2 with its first
repair_design (buffers and sizes for slew, load and fanout); the synthesized
cells are 5,638 um2 and the scan flops add about 570.

Trials
------

=====  ==============================================  ==========  =========  ==========  ==========
trial  change                                          placed      final      setup, ps   hold FF
=====  ==============================================  ==========  =========  ==========  ==========
0      release 1.1 (12 places)                         50.8%       51.9%      +41.7       +11.0
1      12 places, router spends slack for area          50.6%       not run
2      12 places, lower area price per period (0.5)     50.8%       not run
3      12 places, both                                  50.6%       not run
4      10 places                                        48.7%       49.9%      +26.4       +12.1
5      10 places, route repair aims for 35 ps           48.7%       50.1%      +48.5       +11.5
6      as 5, router spends slack for area at placement  48.6%       50.2%      +54.4       +11.8
7      as 5, placement repair changes few cells         48.7%       50.2%      +56.9       +10.4
8      9 places, route repair aims for 35 ps            47.6%       49.2%      +54.2       +10.7
=====  ==============================================  ==========  =========  ==========  ==========

Trials 1 to 3 and 6, 7 use router settings that OpenROAD lacks (they would
have gone into the hook file); they moved the bank by 0.2 points at most.
The setup column is the final stage's worst slack at the slow corner (the
release's sign-off read +48.8 ps where this report read +41.7).

Synthesis alone (cell area with the four SRAMs, 11,141.7 um2 for the
release):

* clock gates inferred by synthesis on every register enable: 10,992.4 um2
  (366 more gates), or 10,985.9 with at least 16 bits a gate (106 more).
  The specification puts clock gates behind the ``l2p_clock_gate`` wrapper,
  so this was not taken further.
* a clock gate through the wrapper on each park entry's contents, with 10
  places: 10,885.9 um2 against 10,906.3 without, 20 um2; not taken.
* 10 places: 10,906.3 um2 (235 um2 less).

Trial 4 met the final target but placed over it, and its slack fell to
+26.4 ps, under release 1.0's +37 ps (the worst path moved into the
re-encoder, ``base_s5`` to ``fits_s6``). Trial 5 restored the slack for 26
um2 and then missed the target by 0.1 point. Trial 8 is what was committed
(024492f, c790c9d).

Park queue depth
----------------

A probe bound into a copy of the bank (the same one as for revision 1.1's
table in the design plan) gives the deepest commitment of each bank and
counts new requests that found the queue full while the bench's bounded
traffic ran. With 9 places, at PUB_DEPTH 4:

===============================  =========  ==========  ===============
run                              deepest    full-queue   bench
                                            meetings
===============================  =========  ==========  ===============
workload, 13 seeds               5          0           PASS, 800.0 M/s
rate                             9          0           PASS
overflow_mix                     9          0           PASS, 551.9 M/s
ordering                         9          0           PASS
workload, seeds 1 to 200         6          0           all PASS, 800.0
===============================  =========  ==========  ===============

In the 200 seeds the hold never rose (the deepest commitment was 6 in two
bank runs, 5 in 40 of 800), and the worst resident lookup was 22 core
cycles in every seed; it was 23 in overflow_mix and 22 elsewhere. With 10
places the same runs gave the same picture (overflow_mix 554.2 M/s). These
probe runs used a period of 0.937 ns in overflow_mix, rate, ordering and
the seeds, and 0.9375 ns in the four runs with 10 places.

On c6f3b7a the bench of record (12 runs), ``make bench-lookup-seeds`` (200
seeds, 106 s) and ``make bench-depths`` were run, and all pass. The request
rate is 800.0 M/s and the update stream into one bank 535.1 M/s at PUB_DEPTH
4, and 800.0 and 534.2 M/s at 6 and 8 (rated 533.6); the worst resident
lookup is 22 core cycles in every bounded run at 6 and 8, where overflow_mix
is taken at 584.4 and 591.7 M/s.

Clean sign-off of c6f3b7a
-------------------------

A clean clone of c6f3b7a with an empty build folder ran ``make
signoff-builds THREADS=12`` (14:38 to 14:46 on 2026-12-24) and then ``make
signoff THREADS=12 SIGNOFF_FLAGS=--record`` from 14:46. The bank's stages
gave the same figures as trial 8 at 8 threads (47.6% placed, 49.2% final,
+54.2 ps), the ECO bank reads 49.4% (515 cells added, cap 1,717, none
moved), and the overflow store's final DEF is byte for byte release 1.1's.
The top's final stage read setup +60.4 ps and fast hold +6.6 ps in its own
report.

==================  ==========================  ===========================================
configuration       verdict                     figures (release 1.1)
==================  ==========================  ===========================================
l2p_bank            SIGNOFF PASS, 28 passed     35,981 cells (38,593), 6,459.7 um2 (6,817.8),
                                                setup +61.4 ps (+48.8), hold FF +10.5 ps
                                                (+11.0), 40.0 mW (40.4), mutants 90% and 95%
l2p_overflow        SIGNOFF PASS, 28 passed     unchanged layout
l2p_engine          SIGNOFF PASS, 29 passed     22,415 own cells (22,415), setup +75.7 ps
                                                (+52.2), hold FF +7.6 ps (+8.4), 204.4 mW
                                                (206.8)
==================  ==========================  ===========================================

The bank's sample caught 27 of 30 (survivors 5, 9 and 12; 12 is the
``fill_clear`` compare that release 1.1 listed as survivor 13) and 19 of 20
(survivor 92). A separate
``signoff run signoff/l2p_engine.toml --only mutants`` of c6f3b7a caught 26
of 30 and 18 of 20, with release 1.1's survivors (5, 12, 21, 26; 93, 106).
``checks-base`` then passed: the targets check on every level (bank
49.2%, overflow store 52.1%), flat timing with every bank placement (slow
func setup +54.3 ps and hold +24.5 ps, fast func hold +9.3 ps on
registers), scan shift through 8, 8 and 9 chains and the four-state reset.
Excerpts: ``runs/signoff/park-queue-9/``.

The rest of that run
--------------------

The second stepping's three sign-off runs and its own checks of this
clean run stopped with the session and were not run. A second clean run,
of 0cb3d74, ran both steppings to the end, and release 1.2 was signed off
on its build (run record "Release 1.2").
