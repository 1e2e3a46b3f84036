Release 1.4
===========

Release 1.4 is commit 37ce85c, revision 1.4 of both steppings: the design
of record 5dd597b (RTL frozen at ae3e84d), signed off in the record run
"revision-1.4-layout2", with the commits after it changing only documents,
recorded figures, the tools README and, by an option that leaves the runs
of record as they were, the bench (20fd87b, long streams of spilling
updates).

Runs
----

The checkout was a clone of 37ce85c with the build folder of the record
run's clean clone of 5dd597b. ``make signoff-builds THREADS=12`` in it
(02:34 to 02:41 on 2026-12-26) found the layout stages' script stamps
changed and laid out the bank, the overflow store and the top again from
their scripts; the ECO stages' inputs came out the same, so the ECO stages
did not run again, and the release check below finds every recorded figure
of the record run. ``signoff run signoff/NAME.toml -j 6 --release`` then ran
on each configuration, one at a time, in that checkout and build folder.

=====================  =========================  =======================  ==============
configuration          record run                 release                  release run
=====================  =========================  =======================  ==============
l2p_bank               SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  02:41 to 03:09
l2p_overflow           SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  03:09 to 03:16
l2p_engine             SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  03:16 to 04:06
l2p_bank_eco           SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  04:06 to 04:30
l2p_overflow_eco       SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  04:30 to 04:37
l2p_engine_eco         SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed  04:37 to 05:23
=====================  =========================  =======================  ==============

The release runs add the record check, which compares each report with the
figures recorded from the record run (``runs/signoff.csv``); it passes on
every configuration (the top: 26 of 26 items). The figures of the release
reports equal the record run's: top setup +37.8 ps and hold +9.0 ps at FF,
bank +61.3 and +8.2 ps, store +115.6 and +10.2 ps, and in the ECO top +26.7
and +5.6 ps. Excerpts of the release runs' reports are in
``runs/signoff/release/``; the own checks of both steppings are the record
run's (run record "Revision 1.4, second layout").

Against release 1.3
-------------------

From the record runs of both releases (sign-off reports and the own
targets check):

==============================  ======================  ======================
figure                          release 1.3             release 1.4
==============================  ======================  ======================
bank cells (sign-off's count)   35,981                  35,275
bank setup / hold FF, ps        +61.4 / +10.5           +61.3 / +8.2
bank utilization, base / ECO    49.2% / 49.4%           49.0% / 49.3%
top own cells                   22,701                  22,374
top setup / hold FF, ps         +60.7 / +7.7            +37.8 / +9.0
top ECO setup / hold FF, ps     +60.7 / +6.9            +26.7 / +5.6
core clock arrival SS / FF      752 / 494 ps            670 / 423 ps
power, bank / top, mW           39.7 / 203.0            39.6 / 202.5
one slot's updates              58.2 M/s                533.7 M/s
request cycles per answer       2.81                    0.94
after a wait (rate run)
==============================  ======================  ======================

The top's setup margin is the figure that fell; the run record "Top setup
margin of revision 1.4" reads its paths.

Hand-off
--------

``make handoff THREADS=12`` then ran in the same checkout and build folder
(1 min 44 s). Both steppings' folders hold 36 files in their manifests, and
the abstract check passes on every level (bank 168.9 x 112.5 um, 439 pins;
store 112 x 112.5 um, 346 pins; top 865 x 144.5 um, 418 pins, each against
its final or ECO DEF). The top's timing views are written one corner a
session, and each session prints the top's worst slack with the partitions'
views of that corner standing in for the blocks:

==========  ==================  ==================
corner      base max / min      ECO max / min
==========  ==================  ==================
slow        +18.6 / +7.8 ps     +14.8 / +2.9 ps
typical     +200.7 / -2.3 ps    +200.7 / -7.2 ps
fast        +282.9 / +4.1 ps    +283.0 / +0.6 ps
==========  ==================  ==================

A session of a copy of ``flow/handoff.tcl`` with two path reports added
(ECO, typical; the copy was not kept) puts the ECO's typical miss on the
evict outputs against their 0 ps minimum budget (the base's path was not
printed), and shows the budget counted from ``u_spine.rq_credit_mid[3]``,
clocked at 510.8 ps, where the session's mean register arrival is 478.8
ps; ``u_hub.evict_data[79]`` reaches its port at 500.3 ps. Sign-off picks
its own reference and passes hold at TT by +14.3 ps (base) and +12.1 ps
(ECO). Counted from the mean arrival, as the integration notes state the
budgets, that output keeps about +11 ps (500.3 against 478.8 plus the 10 ps
uncertainty). This was not looked into further.
