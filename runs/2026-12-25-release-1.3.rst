Release 1.3
===========

Release 1.3 is commit 44ecdef, revision 1.3 of both steppings: revision 1.2
with slot tokens in the top, so that every answer after a wait gets a
response port cycle within a stated bound (4818740, design review "Revision
1.3"), and the bench's new runs folded into the codec run of record
(968b99c).

A clean clone of 968b99c with an empty build folder ran ``make
signoff-builds THREADS=12`` (00:04 to 00:13 on 2026-12-25), which laid out
every level of both steppings from its scripts, and then ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` (00:13 to 02:08, exit 0). A first clean
run on 4818740 was stopped ten minutes in, since its bench had 14 runs of
record and sign-off's design check allows 12. The recorded figures were
committed as 44ecdef, the clone was brought to that commit, so no build
stage ran again, and ``signoff run signoff/NAME.toml -j 14 --release`` then
ran on each configuration, one at a time, in the same checkout and build
folder.

=====================  =========================  =======================  ==============
configuration          record run                 release                  release run
=====================  =========================  =======================  ==============
l2p_bank               SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  02:11 to 02:24
l2p_overflow           SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed  02:24 to 02:27
l2p_engine             SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  02:27 to 02:51
l2p_bank_eco           SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  02:51 to 03:06
l2p_overflow_eco       SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed  03:06 to 03:11
l2p_engine_eco         SIGNOFF PASS, 30 passed    SIGNOFF PASS, 31 passed  03:11 to 03:36
=====================  =========================  =======================  ==============

The release runs add the record check, which compares each report with the
figures committed at 44ecdef. Both steppings' own checks passed in the
record run (``make checks-base`` and ``make checks-eco``): the targets
check on every level, flat timing with all four bank placements in both
corners and modes, scan shift through 8, 8 and 9 chains and the four-state
reset, on RTL and netlist (``runs/signoff/flat_timing.txt``,
``runs/signoff/scan_and_reset.txt``). Excerpts of the record run's reports
are in ``runs/signoff/``, of the release runs' in
``runs/signoff/release/`` (at 7f6fadc).

The bank's and the overflow store's final and ECO DEFs and final databases
of this build are byte for byte those of release 1.2's record build, and
the top's final and ECO DEFs those of the trial in the run record "Top
layout of revision 1.3". Just after the release runs began, a ``make
pictures`` at the default thread count started to lay the bank out again in
the clone. It was stopped within 20 seconds, after it had rewritten the
bank's floorplan files and two stage stamps; those were put back from
release 1.2's build, the floorplan DEF being byte for byte the same. The
pictures were then drawn with KLayout directly.

Against release 1.2
-------------------

From the record runs of both releases (sign-off reports, the own targets
check and flat timing):

==============================  ======================  ======================
figure                          release 1.2             release 1.3
==============================  ======================  ======================
top own cells                   22,415                  22,701 (+286)
top cell area, um2              7,251.5                 7,411.9 (+160.3)
top setup / hold FF, ps         +75.7 / +7.6            +60.7 / +7.7
top ECO setup / hold FF, ps     +75.3 / +9.3            +60.7 / +6.9
top hold SS, base / ECO, ps     +26.4 / +31.1           +19.3 / +26.1
flat setup SS / hold FF, ps     +54.3 / +8.0 (ports;    +54.3 / +8.3 (registers;
                                registers +9.3)         ports +16.1)
core clock insertion SS / FF    645 / 418 ps            752 / 494 ps
top ECO cells added / resized   465 / 6                 457 / 8
power, bank / top, mW           40.0 / 204.4            39.7 / 203.0
worst resident lookup           23 (overflow_mix)       22 in every run
worst answer after a wait       not measured            722 (workload),
                                                        2,154 (waited_stream)
overflow_mix taken              551.9 M/s               551.5 M/s
bank and store                  release 1.2             unchanged databases
==============================  ======================  ======================

The top's setup margin is now set by the fill port's inputs, which carry
hold buffers and whose registers sit 120 ps earlier on the clock tree than
the mean arrival that the port budgets follow. The bank's power comes from
the bench's workload run, which now ends with the idle timing of answers
after a wait and so runs longer. The top's mutant sample catches 26 of 30
(5, 12, 21, 26) and 17 of 20 control (90, 94, 107), the bank's 28 of 30 (5,
9; mutant 29 proved equivalent) and 19 of 20 (92), the store's bench 29 of
30 and 20 of 20.

``make handoff THREADS=12`` then built both steppings' views in this build,
beside the ECO release runs (LEF checks pass on every level, 36 files in
each manifest), and the top's picture in ``doc/images`` was drawn from its
final DEF by ``scripts/layout_picture.py``, as ``make pictures`` does. The
bank's and the store's pictures are release 1.2's, since their layouts are
the same.
