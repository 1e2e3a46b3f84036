Mutant survivors after release 1.2
==================================

Release 1.2's sign-off sample leaves bank survivors 5, 9 and 12 (control
92) and top survivors 5, 12, 21 and 26 (control 93 and 106). Bank 12 and top
26 had no test and no argument that settled them, and 93 and 106 had no
analysis. Each was studied on copies of the RTL with the mutation applied by
hand; the design's RTL is unchanged.

Bank 12 (``fill_clear`` compare stuck at 0) costs queued requests their
turn while a fill waits for its slot's spilled update. A new last phase of
the fill_race run sends, in 16 rounds in bank 0, four spilling updates and a
fill of the last of their slots, then a refitting update, three or four
evicts of other slots and a lookup of the updated slot back to back. The
evicts leave stage 0 two cycles apart, so the lookup waits in the request
queue, and the interface's bound of 28 core cycles after the update applies
("Sustained rate and latency").

==========================  ==================  =======================
fill_race                   real RTL            bank 12 (bank 0 only)
==========================  ==================  =======================
seed 6, worst after update  10 cycles, 11 sent  73 cycles, 5 rounds fail
seeds 1 to 9                10 to 18            55 to 105, every seed
==========================  ==================  =======================

Top 26 is equivalent by argument: the changed bit of the park order is
rewritten before either reader (``park_same``, ``older_same``) can see it,
and a shadow of the order matrix over the twelve runs found no read that
differs. 93 and 106 change only timing that no port rule bounds (design
review, "Release 1.2").

With the new phase, ``signoff run signoff/l2p_bank.toml -j 8 --only
bench,coverage,mutants`` and the same for ``signoff/l2p_engine.toml`` at 12
threads ran on the working tree of cd0f315 with the phase applied:

==============  =================  =================  ==================
configuration   bench, coverage    mutants (1.2)      survivors
==============  =================  =================  ==================
l2p_bank        pass, 98.0/98.1%   28/30 (27), 19/20  5, 9; 92
l2p_engine      pass, 98.8/98.6%   26/30 (26), 18/20  5, 12, 21, 26; 93, 106
==============  =================  =================  ==================

Every FIGURE line is unchanged. The fill_race run grows from 50 to 56 us of
simulated time, about 0.25 s. The full sign-off, the release runs and the
four-state bench were not run with the new phase, so release 1.2 (96ffbe0)
stays as signed off with the bench before it.
