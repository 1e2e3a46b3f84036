Release 1.1
===========

Release 1.1 is commit a9d4a98, revision 1.1 of both steppings. A clean clone
of a5893c7 with an empty build folder ran ``make signoff-builds`` at 8
threads (04:39 to 04:48 on 2026-12-24), which laid out every level of both
steppings from its scripts. The clone was then brought to f3a73e3, whose
only change after a5893c7 is the engine bench (a phase of the spill run),
so no build stage ran again, and ``make signoff SIGNOFF_FLAGS=--record`` ran
there from 04:53 to 07:19 (exit 2). Its recorded figures were committed as
a9d4a98, together with d5132a3 (the ECO top's crossing list) and the
documents before it, and ``signoff run signoff/NAME.toml -j 14 --release``
then ran on each configuration, one at a time, in the same checkout and
build folder. A first record run of a5893c7 in this clone was stopped in the
bank's sign-off when its mutant sample came short (25 of 30); the spill
run's new phase followed.

=====================  ===========================  =======================  ==============
configuration          record run                   release                  release run
=====================  ===========================  =======================  ==============
l2p_bank               SIGNOFF PASS                 SIGNOFF PASS, 29 passed  07:11 to 07:22
l2p_overflow           SIGNOFF PASS                 SIGNOFF PASS, 29 passed  07:22 to 07:26
l2p_engine             SIGNOFF PASS                 SIGNOFF PASS, 30 passed  07:26 to 07:48
l2p_bank_eco           SIGNOFF PASS                 SIGNOFF PASS, 30 passed  07:48 to 07:59
l2p_overflow_eco       SIGNOFF PASS                 SIGNOFF PASS, 30 passed  07:59 to 08:04
l2p_engine_eco         FAIL (crossings)             SIGNOFF PASS, 31 passed  08:04 to 08:25
=====================  ===========================  =======================  ==============

The record run's failed steps were:

* ``signoff-eco-top``: the ECO top's ``crossings`` check found the
  park-room hold (``u_steer.hold`` into ``u_fabric_side.u_hold_sync``)
  unlisted. The base configuration lists it since 9c37b8a; the ECO
  configuration keeps a list of its own and lacked it. d5132a3 adds it.
* ``checks-base`` and ``checks-eco``: the targets check fails on the bank's
  utilization, 51.9% (base) and 52.2% (ECO) against 48% with 2 points
  allowed. Every other target, flat timing in both corners and modes, scan
  shift through 8, 8 and 9 chains and the four-state reset pass on both
  steppings (``runs/signoff/flat_timing.txt``,
  ``runs/signoff/scan_and_reset.txt``).

Against release 1.0
-------------------

=========================  ==========================  ==========================
figure                     release 1.0                 release 1.1
=========================  ==========================  ==========================
bank cells (sign-off)      34,863                      38,593
bank cell area, um2        6,238.6                     6,817.8
bank setup / hold FF, ps   +37.0 / +7.8                +48.8 / +11.0
bank utilization (own)     47.5%                       51.9%
top own cells              22,197                      22,415
top setup / hold FF, ps    +46.7 / +3.3                +52.2 / +8.4
top flat setup / hold, ps  +30.8 / +2.2                +41.7 / +9.2
core clock insertion SS    763 ps                      713 ps
ECO cells added, bank/top  706 / 1,266                 646 / 435
power, bank / top, mW      39.7 / 203.6                40.4 / 206.8
worst resident lookup      22 (seed 1 only)            22 (every bench run)
=========================  ==========================  ==========================

The overflow store's final DEF is the same as release 1.0's, and so are its
figures. ``make handoff`` built both steppings' views in this build (LEF
checks pass, 36 files in each manifest), and ``make pictures`` drew the
layouts committed in ``doc/images``.

Not checked or still open
-------------------------

* The bank's utilization target, above.
* Mutant survivors without a test: bank 13 and 19, top 26 (design review,
  "Revision 1.1"), and those of release 1.0 with their reasons.
* Every release report passed its record check against the figures
  committed at a9d4a98.
* A clean CI run of 21b5136 (``.ci/run``, empty HOME, 6 threads) took 27
  minutes and failed only on the placed bank's utilization, which CI now
  shows as a listed miss (6382567); CI was not run again on a9d4a98.
