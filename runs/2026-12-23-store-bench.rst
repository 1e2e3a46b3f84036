Overflow store: its own bench as the bench of record
=====================================================

What changed
------------

``designs/l2p_overflow.json``, which both steppings' configurations
(``signoff/l2p_overflow.toml`` and ``signoff/l2p_overflow_eco.toml``) use, now
names the store's own partition bench (``tb/l2p_overflow_tb.sv``, top
``l2p_overflow_tb``) as its bench. Before, it named the engine bench with
``"instance": "dut.u_overflow"``. The store bench's ``[[extra_bench]]`` is
gone from both configurations, because an extra bench does not count at a
release. The engine bench still tests the store inside the top through
``design.json`` and ``signoff/l2p_engine.toml``, which are unchanged. The
store bench now runs its clock at ``+period_ns`` instead of a fixed PERIOD,
and its watchdog counts core cycles. It has two new runs, making six of the
twelve allowed:

* ``workload`` (seed 5) gives the store's power. Each bank writes a working
  set of 24 blocks. Then come 36 rounds, in which each bank sends 2 WRITE,
  1 ALLOC_WRITE, 2 SPARE, 1 READ_ENTRY, 2 READ_BLOCK and 3 FREE messages in
  a random order, so a bank frees as many blocks as it takes. The link
  fields are held at zero between beats. The run counts its handshakes by
  kind and fails if any kind's rate per core cycle is below the engine
  workload's.
* ``alloc_sweep`` (seed 6) takes every block one at a time, with the store
  idle between takes, and checks the four refusals that follow. It then
  frees each block in a random order and takes one back while all the
  others are held. The freed block must come back, and it is then read back
  or rewritten.

``scripts/rtl_files.py`` keeps the bench files of a partition that has a
bench of its own, so ``make design-files`` no longer turns the store back
to the engine bench. ``doc/plan.rst`` describes the bench's new role and its
runs. The recorded figures of both steppings in ``runs/signoff.csv`` were
renewed with ``--record`` (see below).

Link rates
----------

The harness ``tests/link_rates/l2p_link_rates.sv`` is bound into
``l2p_overflow`` in builds kept apart from the benches of record. ``make
link-rates LINK_RATES_OUT=DIR`` builds the engine bench and the store bench
with it, runs each one's workload and compares the two
(``tests/link_rates/compare.py``). ``SIM_BUILD_AS`` in ``tools/tools.mk``
gives the simulator command. The rates below are per core cycle over every
cycle out of reset: 9,685 cycles for the engine's ``+test=workload +seed=1``
and 9,385 for the store's ``+test=workload +seed=5``.

========================================  ========  ========
handshakes per core cycle                   engine     store
========================================  ========  ========
inbound beats, all                          0.0941    0.2353
inbound messages, all                       0.0738    0.1790
WRITE messages                              0.0202    0.0307
WRITE beats                                 0.0405    0.0614
ALLOC_WRITE messages                             0    0.0256
READ_ENTRY messages (overflow lookups)           0    0.0153
READ_BLOCK messages                         0.0158    0.0307
FREE messages                               0.0159    0.0460
SPARE messages                              0.0219    0.0307
spill credit pulses                         0.0974    0.2387
answer beats, all                           0.0535    0.1330
BLOCK_NUM answers                                0    0.0256
FULL answers                                     0         0
ENTRY_DATA answers                               0    0.0153
BLOCK_DATA answers                          0.0158    0.0307
BLOCK_DATA beats                            0.0316    0.0614
SPARE answers                               0.0219    0.0307
SPARE_NONE answers                               0         0
in_data bit toggles                           9.42     24.07
out_data bit toggles                          2.02      5.60
========================================  ========  ========

The engine's workload run made 4,000 requests, of which 350 needed the
store (196 spilling updates and 154 refits), and sent 1,229 fill beats to
the engine's fill port, with no evicts. At the store's links its fill and
evict traffic is therefore zero. Every fill stays compressed, there is no
evict of a pointer slot, and there is no overflow lookup, because each
spilled slot is refitted at its next request. What the store sees is WRITE
plus a SPARE refill for each spill, and READ_BLOCK plus FREE for each refit.
The store's workload is at least the engine's in every kind: 1.4 times for
SPARE, 1.5 for WRITE, 1.9 for READ_BLOCK, 2.9 for FREE, and it adds
ALLOC_WRITE and READ_ENTRY.

Power
-----

``signoff run signoff/l2p_overflow.toml --only power -j 4`` gave 36.06 mW on
``test=workload,seed=5`` at 0.937 ns, TT. The engine's workload had given
the store 34.85 mW (recorded 34.9). The macros account for 32.03 mW against
32.01 mW. The store's own logic draws 4.03 mW against 2.84 mW: sequential
2.14 against 1.57, combinational 0.82 against 0.29, and clock 1.07 against
0.98. The store's workload drives 2.5 times the beats and 2.6 times the data
toggles, so the higher figure is the higher traffic, and it is an upper
bound for the engine's traffic. The ECO stepping's whole run gave 36.07 mW.

Coverage, mutants, gate simulation
----------------------------------

``signoff run signoff/l2p_overflow.toml --only design,bench,coverage,mutants
-j 4 --out /var/cache/l2p/h-store-bench/r3`` on commit 4b5a37e gave:

* design and bench: pass, 6 runs, 0.70 s of simulation in all.
* Coverage: 99.4% of lines (318 of 320) and 99.0% of branches (99 of 100).
  The lines not covered are ``rtl/l2p_allocator.sv:214-215``, inside the
  ``pooled`` function, which only the assertions call.
* Mutants: 29 of 30 (96.7%) and 20 of 20 control.

The first run with the store bench alone (``.../r1``, which had the old four
runs) caught 25 of 30. Its survivors were 4, 14, 17, 21 and 25. The
``alloc_sweep`` run catches these four:

* 14 and 17: ``found_valid`` stuck at 1 in the free-map clear of blocks 391
  and 375. The block is lost while it is the allocator's next block and the
  search is idle, so the final take of the sweep waits forever.
* 21: block 389 is cleared when block 388 is found. It is lost when 388 is
  the last block found before the pool fills.
* 25: a release of block 228 never sets its bit, and one of block 236 sets
  it. In the free-one-take-one phase this shows as a take that never
  completes or as a double grant.

Survivor 4 cannot be reached from any input. The mutant is ``~rst_n`` stuck
at 0 in the clock gate of spill-queue entry 3 of bank 2, which leaves the
entry's clock shut during reset unless that entry is written. The entry has
no reset. After reset the queue reads an entry only when ``stored`` is
non-zero and ``read_pointer`` points to an entry written since the reset.
Every beat is written at ``write_pointer`` before the read pointer passes
it, and ``scan_out`` is 0. So what the entry holds during reset never
reaches an output. This was also the only survivor at the release runs of
both steppings.

For information, a second draw (``--only mutants --seed 2``) caught 29 of 30
and 19 of 20. One survivor there is a ``found_block`` bit stuck in the
free-map compare, which needs a release in the same cycles as a search of
the group 16 blocks above. The other is a lost reset of ``found_valid``,
which the 21-cycle minimum reset hides.

``--only gatesim`` passed 12 of 12 for both ``l2p_overflow.toml`` and
``l2p_overflow_eco.toml``: six runs each, on the synthesized and the final
or ECO netlist, from three random starts and all ones.

Release runs, and what failed or went unchecked
-----------------------------------------------

A release cannot take ``--only``, so whole ``--release`` runs were made into
``/var/cache/l2p/h-store-bench/rel-*``. In both steppings every check passed
and mutants counted the same 29 of 30 and 20 of 20. The one failure was
``record``. Its ``bench_cycles`` figure was new,
``bench_request_rate_mps`` and ``bench_resident_lookup_cycles_max`` were no
longer measured (the engine bench printed them), and power was off by 3.5%.
Whole runs with ``--record`` then passed (``SIGNOFF PASS l2p_overflow``, 28
passed, and ``SIGNOFF PASS l2p_overflow_eco``, 29 passed) and renewed only
the store's rows of ``runs/signoff.csv``. A second ``--release`` run of
``l2p_overflow.toml`` on the renewed record (commit 0271947, ``.../rel2-l2p_overflow``)
then gave ``SIGNOFF PASS l2p_overflow``, with 29 passed, record 15 of 15 and
mutants 29 of 30. The ECO stepping's release was not run again after its
record was renewed. Those runs wrote their reports
under ``/var/cache/l2p/h-store-bench/rec-*``, not the shared build, so the
engine's ``levels`` check still reads the old store reports in
``build/signoff/`` until the next sign-off of the store writes new ones.
The README's figures for the store (power 34.9 mW, and the notes that the
store's own bench does not count at a release) were not changed here. The
engine's sign-off was not rerun, and its configuration is unchanged.
