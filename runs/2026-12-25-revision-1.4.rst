Revision 1.4: fills of one slot, the fill queue's wrap, one slot's updates and forced tokens
============================================================================================

Revision 1.4 mends five faults of revision 1.3 (design review, "Revision
1.4", R18 to R22). The bench cases that show the first four failing on
revision 1.3 are in the run record "Faults of revision 1.3: bench cases
before the repair"; this record has the repairs and their runs.

Causes and fixes
----------------

R18, two fills of one slot. A request that reaches its bank while a fill of
its slot is queued is marked younger and parks behind the fill, and the fill
waits only for unmarked accesses of its slot. The mark was cleared only by a
late park insert, so it outlived its fill. With a second fill of the slot,
the marked request waited for that fill, the fill waited for an unmarked
request behind it, and that one waited for the older marked request. Every
copy of the mark (request queue, stages 0 to 3, park queue) is now cleared
in a cycle in which no fill of its slot is queued (38a9142). The request
queue keeps the mark in a flop of its own per place, outside the gated
storage, so that it can be cleared (``l2p_bank_fifo`` parameter
``CLEAR_LOW``).

R19, the fill queue's wrap. ``occupied[i]`` compared ``32'(POINTER_BITS'(i)
- read_pointer)`` with the count. A size cast evaluates its operand at the
cast's width, so the difference did not wrap, and with the read pointer at 2
places 0 and 1 read as empty. The distance is now a variable of the
pointer's width (38a9142). No other size cast of a narrow difference is in
the RTL (a search of every ``N'(`` with a subtraction inside).

R20, one slot's updates. A new request that matched an unclassified entry
parked, so an update two cycles behind the previous update of its slot
always parked. It now forwards from the entry provisionally (8ce2682,
8c3aef1). The entry's class reaches it a cycle after the update's stage 2;
it parks at stage 3 where the update parks (a pointer line, or a
provisional update whose source parks, which gives up its entry), and uses
its own SRAM read where the update freed the entry. A lookup one cycle
behind takes the PAs from stage 4, and every provisional forwarder takes
the storage state from its update's stage 6 outcome. New assertions hold a
provisional forward that stays to a classified, resolved entry at stage 3,
keep it off the holding registers and settle it before stage 6. This
design passed the bench (533.7 M/s for one slot's stream) and the record
run's six sign-offs below, but its placed bank holds 6,452 um2 of cells
against 6,381 without it, 48.5% of the core less macros against the 48%
target that CI's floorplan check holds (50.7% on the final layout, where the
targets check allows 48 +/- 2). The bank's RTL was therefore set back to
the form without provisional forwards after the record run, and R20 stays open, with
``+test=one_slot_updates`` taken out of the rate run and kept as a listed
miss (58.2 M/s).

==============================  =========  ===========
bank RTL, placed by CI          cells um2  utilization
==============================  =========  ===========
revision 1.3 (54543a2)          6,330      47.6%
R18, R19 only (8e52a86)         6,381      48.0%
R18 to R20 (cef700a)            6,452      48.5%
==============================  =========  ===========

R21, forced tokens. The merge ended its token request when steering passed
any token on, 14 cycles before the token's free cycle reached it, and a
soft token written just before the fabric side saw a toggle ended the
request in the merge but not at the fabric side. The fabric side now marks
the token that answers a toggle (bit 57 of the token word), steering passes
the mark on (``slot_answer``), and the merge ends its request only when the
marked token's cycle reaches it, asking again only while an answer waits
(29f893c). The round trip grows by the 14 cycles, so the bound on an answer
after a wait grows from 2,660 to 2,870 core cycles, 72 for each
configuration packet, and the parked lookup's from 2,688 to 2,898
(8e52a86, design plan "Answers after a wait").

R22, scan_en. The bank's and the overflow store's sign-off SDCs now time
``scan_en`` in scan_shift as an input, 4 ns maximum and 0 minimum against
the core clock's mean arrival, in both steppings (a919015). The bank and
the top are laid out with ``constraints/layout_scan_enable.sdc``, whose
repair sees that hold check; the overflow store keeps its layout
constraints, so its layout is unchanged. Run record "Scan enable timed in
scan_shift". The top was tried the same way, with a budget against each
clock, and failed sign-off in each form tried: with the pairings of one
clock's budget and the other clock's flops cut, the constrained check
counted 11,561 endpoints without a bound (141c030, in the build of that
record); with them bounded by the 10 ns shift cycle (540b084, 864b3fc), the
record run failed the sdc check, ``limits/scan_shift: set_max_delay: 10 (at
most 0.9)``, and before that the crossings check on the reset synchronizers,
unlisted for scan_shift. The top's scan_shift constraints are release
1.3's again (d58eeb1), so ``scan_en`` is still not timed at the top and in
the hand-off. Ways out for a later revision are a tester clock that both
shift clocks are declared aligned to, or a limit for scan ports in shift.

Bench
-----

The bench of record at PUB_DEPTH 4 on 59dacc6 (the merged RTL, with
WAIT_BOUND at 2,870): 12 of 12 runs pass. ``make bench-lookup-seeds`` at
seeds 1 to 60 passes (120 runs, every resident lookup at 22, answers after
a wait at most 2,156 cycles from acceptance in waited_stream).
``make prove-stage3`` proves its three properties and refutes the false one.

==========================================  ===================  ===================  ===================
case (run of record)                        revision 1.3         59dacc6 (record)     HEAD
==========================================  ===================  ===================  ===================
two fills of slot 0x4B7 (fill_race)         49, 177 unanswered   all answered         all answered
fill queue wrap in bank 1 (fill_race)       128, 216 unanswered  all answered         all answered
one slot's updates, entries in turn         58.2 M/s (rate)      533.7 M/s (rate)     58.2 M/s (alone)
request cycles per answer after a wait,     45 for 16 (2.81)     15 for 16 (0.94)     15 for 16 (0.94)
one overflow lookup in 1,000 (rate)
closest forced tokens (rate)                2 fabric cycles      16 fabric cycles     16 fabric cycles
resident lookup, worst of every run         22                   22                   22
workload rate, seeds of record              800.0 M/s            800.0 M/s            800.0 M/s
spilling updates a core cycle, one bank /   0.125 / 0.055        0.125 / 0.055        0.125 / 0.055
all four (rate)
==========================================  ===================  ===================  ===================

HEAD is 59dacc6 without the provisional forwards (bench built from the
commit that sets them back): 12 of 12 runs of record pass, and
``+test=one_slot_updates``, no longer in the rate run, fails at 58.2 M/s
(59.2 at random entries).

Layout and sign-off
-------------------

A clean clone of 540b084 with an empty build folder ran ``make
signoff-builds THREADS=12`` (16:38 to 16:51) and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record``. Bank and overflow store passed. The top failed
its crossings check (``unlisted/scan_shift``: the reset synchronizers,
listed for func alone, were now found in scan_shift as well); with them
listed (864b3fc) it failed the sdc check, ``limits/scan_shift:
set_max_delay: 10 (at most 0.9)``, so the top's scan_shift constraints
went back to release 1.3's (d58eeb1). The clone was then brought to cef700a,
whose layout inputs are 540b084's, so no stage ran again, and the top, the
three ECO configurations and the own checks ran there. The top's sign-off
ran with ``-j 6`` beside the ECO runs.

=====================  ==========================  ==========================
configuration          verdict                     setup SS / hold FF
=====================  ==========================  ==========================
l2p_bank               SIGNOFF PASS, 28 passed     +57.3 / +10.6 ps
l2p_overflow           SIGNOFF PASS, 28 passed     +115.6 / +10.2 ps
l2p_engine             SIGNOFF PASS, 29 passed     +55.5 / +6.7 ps
l2p_bank_eco           SIGNOFF PASS, 29 passed     +57.6 / +10.8 ps
l2p_overflow_eco       SIGNOFF PASS, 29 passed     +116.2 / +10.1 ps
l2p_engine_eco         SIGNOFF PASS, 30 passed     +50.3 / +4.4 ps
=====================  ==========================  ==========================

The own checks failed in both steppings: the bank's utilization (50.7%
base, 51.0% ECO, ``FAIL utilization 50.7% misses the target 48% by more
than 2 points``), flat timing of the base at SS (``FLAT FAIL slow func:
negative slack on ports``, 6 endpoints, worst -5.1 ps) and of the ECO at
SS (``1 pins over their transition limit``). Scan shift through 8, 8 and 9
chains and the four-state reset passed on both. Excerpts are in
``runs/signoff/``.

Not run or open
---------------

The head's bank is the record run's without provisional forwards, and it
has not been laid out and signed off. The Murphi pipeline model at the head
has the stage 0 rule without them, like the head's bank. A version of the
model with provisional forwards passed ``make model`` (21.4 million
states, 224 s, against 20.6 million without) and was set back with the
RTL. Bank mutant 2 of the record run survived (the fill queue's place 0
read as place 1); no bench run reaches a search that the wrong flag
changes, and no better test was written.
