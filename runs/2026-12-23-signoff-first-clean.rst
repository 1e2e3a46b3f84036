First clean sign-off of both steppings
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
e6b3092 with an empty build folder, 10:34 to 12:15. It rebuilt every level
of both steppings to GDS (synthesis to the ECO's GDS took six minutes at 8
threads), then ran the six sign-off configurations one at a time and the
own checks of each stepping.

=====================  ============  ==================================
configuration          verdict       note
=====================  ============  ==================================
l2p_bank               SIGNOFF PASS  28 passed
l2p_overflow           SIGNOFF PASS  28 passed, mutants 29 of 30 with
                                     the store's own bench
l2p_engine             SIGNOFF PASS  29 passed, mutants 26 of 30
l2p_bank_eco           SIGNOFF PASS  29 passed, frozen check included
l2p_overflow_eco       SIGNOFF PASS  29 passed
l2p_engine_eco         SIGNOFF PASS  30 passed
=====================  ============  ==================================

The ECO counts were those of the earlier ECO runs: bank 706 added, 21
resized, 13 moved of 41,580; overflow store 468, 163 and 49 of 18,951; top
1,266, 11 and 1 of 42,215.

What failed
-----------

The run ended with ``sign-off steps that failed: checks-base checks-eco``.
Both stepping's targets checks passed, but the flat timing check wrote its
logs into ``build/checks/flat``, which on an empty build folder nothing had
made (``No such file or directory``), and ``make checks`` stopped there, so
scan shift and reset did not run. Commit f006ffb makes the folder and runs
every check past a failure. On a copy of this run's base layouts the
checks of f006ffb then passed flat timing in both corners and modes, scan
shift through 8, 8 and 9 chains and the reset of the RTL and the netlist;
the targets check failed there only because the copy held no sign-off
reports to read the IR drop from.

The second stepping's checks of f006ffb, run afterwards on this run's ECO
layouts, passed in full: targets, flat timing (port hold +6.2 ps and
register hold +4.7 ps at FF with 10 ps uncertainty), scan shift and reset.

Because the own checks did not run inside it, this run does not close the
base or the second stepping. The clean run recorded in
``runs/2026-12-23-signoff-both-steppings.rst`` repeats it in full.
