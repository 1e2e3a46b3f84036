Clean sign-off of both steppings
================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone with an empty
build folder, 12:15 to 14:37. The clone was made at f006ffb and brought to
4911f91 while the bank was being signed off, before any own check ran;
4911f91 changes only the flat timing check (it now judges transitions) and
its failing case, which no build or sign-off run reads. Every file that
the builds and the six sign-off runs read is the same at both commits, so
all figures below are those of 4911f91.

The run rebuilt every level of both steppings to GDS (the ECO stages
included), ran the six sign-off configurations one at a time at 8 threads,
and the own checks of each stepping. No step failed.

=====================  ============  ======  ==========================
configuration          verdict       time    not applicable
=====================  ============  ======  ==========================
l2p_bank               SIGNOFF PASS  723 s   frozen, antenna, rebuilt,
                                             levels, faults, record
l2p_overflow           SIGNOFF PASS  384 s   the same
l2p_engine             SIGNOFF PASS  1648 s  frozen, antenna, rebuilt,
                                             faults, record
l2p_bank_eco           SIGNOFF PASS  707 s   antenna, rebuilt, levels,
                                             faults, record
l2p_overflow_eco       SIGNOFF PASS  383 s   the same
l2p_engine_eco         SIGNOFF PASS  1634 s  antenna, rebuilt, faults,
                                             record
=====================  ============  ======  ==========================

``record`` is not applicable because the run wrote the figures
(``--record``); they are in ``runs/signoff.csv``. The kit has no antenna
rules, and no timing view is committed for ``rebuilt`` to compare.

=================================  ===============  ===============  ===============
figure (base / ECO)                bank             overflow store   top
=================================  ===============  ===============  ===============
setup SS                           +37.0 / +37.0    +115.6 / +116.2  +46.7 / +46.4
hold SS (5 / 10 ps uncertainty)    +19.2 / +36.2    +24.5 / +31.7    +4.2 / +22.7
hold FF (5 / 10 ps uncertainty)    +7.8 / +11.4     +10.2 / +10.1    +3.3 / +3.5
worst data transition SS, ps       120.7 / 104.1    132.6 / 107.6    81.6 / 81.8
ECO cells added/resized/moved      706 / 21 / 13    468 / 163 / 49   1,266 / 11 / 1
hold cells, share of cell area     1.15% / 1.79%    3.73% / 4.41%    1.25% / 2.22%
static IR drop                     0.17% / 0.17%    0.17% / 0.17%    0.91% / 0.91%
mutants, all / control             26/30, 17/20     29/30, 20/20     26/30, 19/20
=================================  ===============  ===============  ===============

The hold and transition figures are sign-off's, against each stepping's
own limits (160 ps data transition in the base, 120 ps in the ECO). The
top's worst transition is at a partition pin, judged against the pin's own
limit. ECO caps (4% added, 2% moved of the placed cells of the routed base
database): bank 1,663 and 831 of 41,580, overflow store 758 and 379 of
18,951, top 4% and 2% of 42,215 (1,688 and 844). The frozen check passed
on logic, ports, pins, pin order, outline and clock tree at every level.

Own checks
----------

Both steppings passed every own check (``runs/signoff/flat_timing.txt``,
``runs/signoff/scan_and_reset.txt``):

* targets: SLVT, hold cells, utilization, channels and IR share, all three
  levels;
* flat timing with the four bank placements, SS and FF, func and
  scan_shift, register and port paths: base setup +30.8 ps, hold +2.2 ps
  (registers, FF) and +3.1 ps (ports, FF); ECO setup +30.8 ps, hold +4.7
  ps (registers, FF) and +6.2 ps (ports, FF); 0 pins over the transition
  limits in every corner and mode;
* scan shift through 8, 8 and 9 chains;
* four-state reset of the RTL and the final netlist.

Not run or open
---------------

* DRC ran on a sample of windows, as the command does by default.
* The overflow store's mutants figure counts its own bench; at a release
  sign-off counts only the engine bench (see the release record).
