Release 1.2
===========

Release 1.2 is commit 96ffbe0, revision 1.2 of both steppings: revision 1.1
with the bank's park queue of 9 places (024492f) and the bank's route repair
aim of 35 ps (c790c9d), for the bank's utilization target (run record "Bank
utilization after release 1.1", ``runs/2026-12-24-park-queue-9.rst``).

A clean clone of 0cb3d74 with an empty build folder ran ``make
signoff-builds THREADS=12`` (16:14 to 16:21 on 2026-12-24), which laid out
every level of both steppings from its scripts, and then ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` (16:21 to 18:09, exit 0). The commits
between c6f3b7a, the last one that changes a build input, and 0cb3d74 change
only documents and run records. Its recorded figures were committed as
96ffbe0, the clone was brought to that commit, so no build stage ran again,
and ``signoff run signoff/NAME.toml -j 14 --release`` then ran on each
configuration, one at a time, in the same checkout and build folder.

=====================  =========================  =======================  ==============
configuration          record run                 release                  release run
=====================  =========================  =======================  ==============
l2p_bank               SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  18:13 to 18:23
l2p_overflow           SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  18:23 to 18:28
l2p_engine             SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  18:28 to 18:50
l2p_bank_eco           SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  18:50 to 19:02
l2p_overflow_eco       SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  19:02 to 19:06
l2p_engine_eco         SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed  19:06 to 19:30
=====================  =========================  =======================  ==============

The release runs add the record check, which compares each report with the
figures committed at 96ffbe0. Both steppings' own checks passed in the
record run (``make checks-base`` and ``make checks-eco``): the targets
check on every level, flat timing with all four bank placements in both
corners and modes, scan shift through 8, 8 and 9 chains and the four-state
reset, on RTL and netlist (``runs/signoff/flat_timing.txt``,
``runs/signoff/scan_and_reset.txt``). Excerpts of the record run's reports
are in ``runs/signoff/``, of the release runs' in
``runs/signoff/release/`` (at 9cf7119).

Against release 1.1
-------------------

From the record runs of both releases (sign-off reports, the own targets
check and flat timing):

==============================  ======================  ======================
figure                          release 1.1             release 1.2
==============================  ======================  ======================
bank cells (sign-off)           38,593                  35,981 (-2,612)
bank cell area, um2             6,817.8                 6,459.7 (-358.1)
bank setup / hold FF, ps        +48.8 / +11.0           +61.4 / +10.5
bank utilization, base / ECO    51.9% / 52.2%           49.2% / 49.4%
bank SLVT share of cells        11.1%                   5.5%
top own cells                   22,415                  22,415
top setup / hold FF, ps         +52.2 / +8.4            +75.7 / +7.6
top ECO setup / hold FF, ps     +52.1 / +7.2            +75.3 / +9.3
flat setup SS / hold FF, ps     +41.7 / +9.2            +54.3 / +8.0 (ports;
                                                        registers +9.3)
core clock insertion SS / FF    713 / 467 ps            645 / 418 ps
ECO cells added, bank / top     646 / 435               515 / 465
power, bank / top, mW           40.4 / 206.8            40.0 / 204.4
worst resident lookup           22 (every bench run)    23 (overflow_mix), 22
                                                        in the other runs
overflow_mix taken              558.9 M/s               551.9 M/s
spill rate, one bank / all      0.118 / 0.061           0.125 / 0.055
==============================  ======================  ======================

The overflow store's final DEF is byte for byte release 1.1's (and 1.0's),
and so are its figures. The bank's own final DEF of this build is the same
file as that of the clean sign-off of c6f3b7a (run record "Bank utilization
after release 1.1"), which ran at the same thread count. The bank's mutant
sample catches 27 of 30 (survivors 5, 9 and 12; mutant 29 proved
equivalent) and 19 of 20 control (92); the top's 26 of 30 (5, 12, 21, 26)
and 18 of 20 (93, 106); the store's bench 29 of 30 and 20 of 20.

``make handoff THREADS=12`` then built both steppings' views in this build
(LEF checks pass on every level, 36 files in each manifest), and ``make
pictures`` drew the layouts committed in ``doc/images`` (the overflow
store's picture is unchanged).

Not checked or still open
-------------------------

* Mutant survivors without a test: bank 12 (release 1.1's 13), top 26
  (design review, "Revision 1.1"), the top's control survivors 93 and 106
  (argued to reach no port, design review "Release 1.2"), and those of
  release 1.0 with their reasons.
* A probe after the release found a lookup parked behind an update of its
  slot answered 30 core cycles after the update when other banks load the
  response merge, against the interface's 28 (design review, "Release
  1.2"). It is open.
* The spill rate against the interface's one update every two cycles, the
  top's own logic against the locked 22,000 cells and the one extraction
  under each corner's name, as in the README's open list.
