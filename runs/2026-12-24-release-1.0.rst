Release 1.0
===========

Release 1.0 is commit 7701bf6. We made it from a clean clone of 87aa5a4 with
an empty build folder. ``make signoff-builds`` rebuilt every level of both
steppings to GDS at 8 threads, 22:30 to 22:35 on 2026-12-23. The clone was
then brought to 6b75399, whose commits after 87aa5a4 change only the engine
bench (a new check in the fill_race run), the stage 3 proof and the design
review, so no build stage ran again. ``make signoff SIGNOFF_FLAGS=--record``
ran there from 23:04 to 01:00 and ended with exit 0, and its recorded
figures were committed as 7701bf6. ``signoff run signoff/NAME.toml -j 14
--release`` then ran on each configuration, one at a time, in the same
checkout and build folder.

An earlier record run of 87aa5a4 in this clone was stopped after the bank
and the overflow store had passed, because the bench changed under it.

=====================  ============  =======================  ==============
configuration          record run    release                  release run
=====================  ============  =======================  ==============
l2p_bank               SIGNOFF PASS  SIGNOFF PASS, 29 passed  01:00 to 01:10
l2p_overflow           SIGNOFF PASS  SIGNOFF PASS, 29 passed  01:10 to 01:14
l2p_engine             SIGNOFF PASS  SIGNOFF PASS, 30 passed  01:14 to 01:35
l2p_bank_eco           SIGNOFF PASS  SIGNOFF PASS, 30 passed  01:35 to 01:45
l2p_overflow_eco       SIGNOFF PASS  SIGNOFF PASS, 30 passed  01:45 to 01:50
l2p_engine_eco         SIGNOFF PASS  SIGNOFF PASS, 31 passed  01:50 to 02:10
=====================  ============  =======================  ==============

Every release report passed its record check, which compares the figures
with those committed at 7701bf6. The top's levels check passed on the
partitions' reports in the same build folder, which their release runs had
just written.

The own checks of both steppings passed inside the record run: targets at
every level, flat timing in both corners and modes, scan shift through 8, 8
and 9 chains, and the four-state reset of the RTL and of the netlists
(``runs/signoff/flat_timing.txt`` and ``runs/signoff/scan_and_reset.txt``).

What changed since the failed candidate
---------------------------------------

The failed candidate ddb6af6 (``runs/2026-12-23-release.rst``) lost its
release on the overflow store's mutants, which at a release counted the
engine bench alone. The store's own bench is now its bench of record, and
the bank's bench gained three checks:

=========================  ===================  ===================
mutants (all, control)     ddb6af6              7701bf6
=========================  ===================  ===================
bank                       26/30, 17/20         28/30, 18/20
overflow store, release    25/30 (engine bench) 29/30, 20/20
top                        26/30, 19/20         26/30, 19/20
=========================  ===================  ===================

Every layout figure is the one of the clean run of 4911f91: the same setup
and hold slacks, transitions, cells, ECO counts and DRC and LVS results.
The bench figures moved. The store's power now comes from its own workload
run, 36.06 mW (ECO 36.07 mW), against 34.9 mW from the engine's workload.
The top's power on the engine workload is 203.6 mW (ECO 203.7 mW) against
202.4 mW, and its static IR drop 0.94% against 0.91%. The rate run prints
0.121 spilling updates a core cycle for bank 0 alone and 0.064 with all
four banks, where the interface rates a bank at one update every two
cycles.

Not checked or still open
-------------------------

* Resident lookups miss the 24-cycle bound at 9 of the workload's seeds 1
  to 50 (``make bench-lookup-seeds``, worst 33), and at up to 127 cycles in
  traffic whose share of one bank is mostly updates of overflowed slots.
  The bench of record passes at its own seed (22).
* Bank survivors 5, 9 and 108, and top and store survivors 5, 12, 21, 26
  and 4, have reasons in the design review but no test.
* ``.ci/run`` passed on a clean clone of cc3486d with an empty HOME and the
  default 8 threads, in 12 min 29 s.
