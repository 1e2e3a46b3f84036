Spill rate over long streams
============================

The interface ("Sustained rate and latency") gave the rate of a stream of
spilling updates as the rate run prints it: 0.125 a core cycle into one bank
and 0.055 a bank into all four. The rate run counts 128 updates after the
first 32 into bank 0, and 160 after the first 32 into the four banks, so it
rates the start of a stream. We added an option that makes each stream
longer and rates it from the first to the last tenth of its acceptances,
and ran it on the RTL of record.

Stream
------

Each slot is filled with a one-beat line whose payload is full: entry 0 at
a base PA, entries 1 to 5 at 128 to 255 above it (8-bit deltas), entries 6
and 7 at 256 to 60,255 above it (16-bit deltas). Each update sets entry 1
to 300 to 60,300 above the base, which widens its delta to 16 bits, so
every update spills and is answered OK_OVERFLOW. The updates are queued at
once and offered every fabric cycle, with ``resp_ready`` and
``evict_ready`` high.

With ``+spill_updates=400``, bank 0 takes 400 such updates on lines 556 to
955, whose slots are then refitted, and the four banks in turn take 400 on
lines 64 to 163. Each rate counts the core cycles from the 40th to the
360th acceptance (320 updates).

Run
---

``make spill-rate`` at 20fd87b (RTL of 5dd597b, PUB_DEPTH 4, the bench of
record built at ``THREADS=8``), seeds 1 to 6, 20 s in all; every run ends
BENCH PASS. Without the option the rate run prints what it printed before
(seed 4 compared line for line with the record run's rate run on 5dd597b).

=====  ========================  ===============================
seed   bank 0 alone (a cycle)    all four banks (a cycle a bank)
=====  ========================  ===============================
1      0.115 (2,785 cycles)      0.055 (1,445 cycles)
2      0.117 (2,740 cycles)      0.056 (1,419 cycles)
3      0.117 (2,734 cycles)      0.055 (1,454 cycles)
4      0.117 (2,725 cycles)      0.058 (1,391 cycles)
5      0.115 (2,783 cycles)      0.055 (1,449 cycles)
6      0.116 (2,756 cycles)      0.056 (1,432 cycles)
=====  ========================  ===============================

The rate run's own windows give 0.125 and 0.055 (seed 4). The first
spilling updates of a stream are taken faster than the stream keeps, so
the interface now states 0.115 to 0.117 for one bank and 0.055 to 0.058 a
bank for all four, for streams of this kind. The rate stays a listed miss
against the one update every two core cycles of updates that fit.

``make spill-rate SPILL_UPDATES=900 SPILL_SEEDS=1`` fails, as it must: the
bench refuses a stream that the store cannot hold, and the target reports
the failed run. Not run: the long streams at PUB_DEPTH 6 and 8, and streams
of other kinds.

Spill queue depth
-----------------

``make spill-depth THREADS=8`` at 1b0a329 (RTL of 5dd597b) ran every run of
record and, through ``SPILL_DEPTH_MORE``, the exhaust run at seeds 15 and
29 and the rate run with ``+spill_updates=400`` (seed 1) and 460 (seed 2),
first with the store's 8 spill credits as delivered and then with
``SPILL_DEPTH_CREDITS=6`` (queues of 6 beats, in a copy of the package).
Every run ends BENCH PASS in both.

==============================  ==============================  ==============================
figure                          8 credits (delivered)           6 credits
==============================  ==============================  ==============================
deepest spill queue, any run    4 (fill_race, bank 1); 3 in     3 in every run
                                every other run
rate run's window, seed 4       0.125 / 0.055                   0.116 / 0.054
long stream of 400, seed 1      0.115 / 0.055                   0.115 / 0.055
long stream of 460, seed 2      0.117 / 0.055                   0.118 / 0.054
==============================  ==============================  ==============================

Rates are one bank alone / a bank with all four, a core cycle. With 6
credits the rate run's window falls to what the long streams keep, and the
long streams keep the same rate: in these runs the store's credits beyond
six speed only the start of a stream.
