Revision 1.4, second layout: the bank within its target, two-cycle provisional forwards, scan_en at the top
===========================================================================================================

The first record run of revision 1.4 (run record "Revision 1.4") signed off
all six configurations, but its bank missed the utilization target, 48.5%
placed and 50.7% final, because provisional forwarding (R20) added 71 um2
of cells. R20 was taken out again, and the top still held ``scan_en`` by
case analysis (R22). Its own checks also failed on six port paths of flat
timing (-5.1 ps) and on one pin's transition in the ECO. This record has
the changes that mend all four and the clean sign-off of the result.

Bank area
---------

The placed bank's cells break down as about 41% scan flops (7,321 SDFH at
2,672 um2), then AO32 muxes and the inverters behind the flops' QN. From the
placement to the final database the record run's bank grew by 298 um2: hold
cells 111, the clock tree 75, setup repair (rebuffering, remapping,
resizing) the rest. Synthesis has room as well: the first timing-driven
placement spent 419 um2 on buffers and sizes. We tried synthesis efforts
and goals, the router's area recovery and a cheaper form of the forward,
each on the bank alone (``make .../bank/place/place.def`` or ``final.def``
in a build folder of its own, 4 or 6 threads):

=========================================  ============  ============  ===============
bank                                       placed        final         final setup /
                                                                       hold (flow)
=========================================  ============  ============  ===============
full forward, default synthesis            6,452  48.5%  6,749  50.7%  (record run)
same, synthesis goal area                  same netlist
same, high effort                          6,385  48.0%  6,658  50.0%  +56.2 / +10.3 ps
same, max effort                           as high
same, high effort, 4 tries                 6,389  48.0%
same, high effort, area recovery           6,360  47.8%  6,559  49.3%  +54.1 / +8.5 ps
two-cycle forward, high effort             6,328  47.6%
two-cycle forward, high, area recovery     6,297  47.3%  6,512  49.0%  +51.3 / +10.2 ps
=========================================  ============  ============  ===============

Cells are um2 of placed standard cells with taps, as CI's floorplan check
counts them, over 13,303 um2 of core less macros. High effort takes 67 um2
off the placed bank at a better placed slack (+67.1 ps against +50.6).
Area recovery (the router gives slack beyond its aim back as area in timed
placement and in the repairs up to routing) takes 25 um2 at placement and
cuts the growth to the final database from 273 to 199 um2, mostly hold cells
(1,051 against 1,308). The bank now uses both, and the overflow store keeps
its settings, so its layout is the first record run's, DEF for DEF.

Two-cycle provisional forwards
------------------------------

The forward's cost was mostly a 256-bit multiplexer in front of the forward
register, for a lookup one cycle behind its update, which must take the
update's PAs as they go into the entry at stage 4, and a second settling
point at stage 5 for it. A bank takes an update only every two cycles, so
one slot's updates never need either. Now only a request two cycles behind
the update forwards provisionally, and a request one cycle behind (only a
lookup can be) parks as before (5cbc979). That took 57 um2 off the placed
bank. In the new flow the bank without any forward (31c353c's RTL) places
at 6,304 um2, so the two-cycle forward costs nothing that placement can
tell from its noise (6,297 um2).

The same commit mends the weakness that the first form had: an update that
matched an older entry of its slot took that entry's youngest mark and, if
it then parked provisionally and gave up its own entry, left the older
entry valid but matched by nothing. It now hands the mark back. An
assertion holds at most one young entry per slot. The Murphi pipeline model
was brought to the same form, with an invariant that a slot with buffer
entries has a young one; without the hand-back it fails at 167,594 states
(model README).

The first bench of the new RTL failed one run of record, random at seed 11:
``plain evict of slot 22 has one beat``. The core reset was asserted
between the two beats of a plain evict, the bench's reset task cleared the
half-seen evict, and the second beat, taken at the next core edge, looked
like a one-beat plain evict. The interface lets ``evict_valid`` stay high
for three core edges into the reset and makes such an evict lost, so the
bench now counts beats taken once the reset is asserted and checks nothing
more of them (c29d2ed). The new timing had put the reset there; the RTL was
not at fault.

On 7caed22 (the RTL, bench and model of the record run): the 12 runs of
record pass (one slot's updates at 533.7 M/s), ``make bench-depths`` passes
(533.6 M/s at PUB_DEPTH 6 and 8), ``make bench-lookup-seeds`` passes at
seeds 1 to 200 (689 s), ``make prove-stage3`` passes and refuses its false
property, and ``make model`` passes (pipeline model 20,983,846 states).

scan_en at the top
------------------

Two forms had failed: a budget against each tester clock with the cross
pairings cut (the constrained check) or bounded at 10 ns (the sdc check's
0.9 ns limit). The timer counts the 4 ns outside delay inside a crossing
bound (a two-flop case in OpenSTA shows arrival 4,000 ps against 900), so
no bound can hold it either. The third form declares the tester's clocks in
phase in scan_shift, which is how a tester drives shift clocks: ``scan_en``
takes 4 ns against the core clock's mean arrival, paths from ports reach
either domain at the tester's 100 MHz, and only register paths between the
domains keep the 900 ps bound and their cut hold (6a19d90). The reset
crossings are listed for scan_shift too. Sign-off's sdc, constrained,
exceptions, crossings and slack groups passed on the rehearsal layout, and
``scripts/scan_enable_slack.tcl`` on its scan_shift sessions gave:

=======  ========  ===========  ========================
corner   clock     check        slack from scan_en
=======  ========  ===========  ========================
SS       core_clk  setup        +5,138.5 ps (10,088 scan flops, 118 gates)
SS       fab_clk   setup        +4,719.3 ps (1,343 scan flops, 18 gates)
FF       core_clk  hold         +75.6 ps
FF       fab_clk   hold         +423.1 ps
=======  ========  ===========  ========================

The integration notes now ask DFT to drive both clock ports from one tester
clock in phase.

Flat timing
-----------

The first record run's flat failures did not come back on this layout. The
top's ECO now aims transition repair at 20% under the limit instead of 10%
(64e2ab2), for the pin that flat timing put at 129 ps against 120. The base
port paths pass at +41.5 ps with the new layout, with no change aimed at
them.

Rehearsal and record
--------------------

A working build of a5ca06e at ``THREADS=12`` gave the same final and ECO DEF
files of every level as the record run below (compared byte for byte), and
its partial sign-offs and flat checks were the first look at the figures.

The record run: a clean clone of 5dd597b with an empty build folder ran
``make signoff-builds THREADS=12`` (22:08 to 22:16 on 2026-12-25) and then
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. Excerpts are in
``runs/signoff/``.

All six configurations gave SIGNOFF PASS, and the project's own checks
(targets, flat timing, scan shift of every chain, four-state reset) passed
in both steppings:

========================  ============  =============  =============  =============  ============  ============
figure                    bank          bank ECO       store          store ECO      top           top ECO
========================  ============  =============  =============  =============  ============  ============
verdict                   PASS, 28      PASS, 29       PASS, 28       PASS, 29       PASS, 29      PASS, 30
setup at SS (ps)          +61.3         +61.3          +115.6         +116.2         +37.8         +26.7
hold at SS / FF (ps)      +22.5 / +8.2  +34.1 / +10.0  +24.5 / +10.2  +31.7 / +10.1  +25.5 / +9.0  +24.2 / +5.6
scan_en setup at SS (ps)  +5,325.8      +5,325.9       +5,181.6       +5,182.6       +4,719.3      +4,719.2
utilization (own check)   49.0%         49.3%          52.1%          52.5%
hold cells (own check)    0.97%         1.59%          3.73%          4.41%          2.83%         3.05%
ECO added/resized/moved                 702/30/11                     468/163/49                   335/41/1
cells, sign-off's count   35,275        35,275         14,033         14,033         22,374        22,374
mutants, control          27/30, 18/20  27/30, 18/20   29/30, 20/20   29/30, 20/20   26/30, 18/20  26/30, 18/20
power, workload at TT     39.6 mW       39.6 mW        36.1 mW        36.1 mW        202.5 mW      202.6 mW
========================  ============  =============  =============  =============  ============  ============

Flat timing: base setup +18.6 ps on registers and +41.5 ps on ports at SS,
hold +9.5 ps on registers at FF; ECO +15.0, +41.6 and +6.0 ps, no pin over
its transition limit in either (``runs/signoff/flat_timing.txt``). The top's
scan_en figures come from ``scripts/scan_enable_slack.tcl`` on the runs'
scan_shift sessions (the fabric clock's flops; the core clock's are at
+5,138.5 ps in both, and hold at FF is +75.6 and +70.4 ps). The mean core clock arrival at
the top's port registers is 670 ps at SS (first layout 755 ps).

The ``runs.csv`` rows of this record give the floorplan check's cell area
(taps included) for the flow's own stages, and sign-off's cell area for the
sign-off rows.

Not run: ``signoff run --release``, ``make handoff`` and ``make
spill-depth``.
