# Filefish-L2P map engine

Filefish-L2P is the compressed logical-to-physical map engine of an
enterprise SSD controller, built in ASAP7. It holds 4,096 slots of 128-bit
compressed lines, each mapping eight 4 KB pages as a base address plus packed
deltas, and answers lookups and updates at one request per fabric cycle
(800 M/s). Lines that no longer compress spill to an overflow store of 512
plain 256-bit blocks. The core runs at 1.067 GHz and the fabric ports at
800 MHz. The block is a 6:1 strip (865 x 144.5 um) with two hardened
partitions, the bank, placed four times, and the overflow store, and 20 SRAM
macros in all. Two steppings ship: the base layout, and a second stepping
made by an ECO on each routed base database for a 10 ps hold uncertainty and
120 ps data transitions.

![Top level after routing (run revision-1.4-layout2, the record run's layouts of 5dd597b; the base that both steppings share): the hub at the west end, the four banks and the overflow store as blocks between the north and the south spine](doc/images/l2p_engine.png)

## What is signed off

Revision 1.4 mends faults of revision 1.3 (design review, "Revision 1.4",
R18 to R22). In the bank, an after-fill mark no longer outlives its fill,
so a second fill of a slot cannot hang the requests between the two fills,
and the bank's FIFOs no longer read places as empty once their contents
wrap, so no search misses a queued fill or request. A request two cycles
behind the update of an unclassified buffer entry of its slot forwards
from it provisionally, so one slot's updates are taken at 533.7 M/s (58.2
on revision 1.3). In the top, both sides of the clock crossing count the
same slot tokens, so an answer after a wait costs the request port at most
one cycle (15 cycles for 16 answers in the rate run, was 45). `scan_en` is
timed in scan_shift as an input at every level.

The record run: a clean clone of **5dd597b** with an empty build folder ran
`make signoff-builds THREADS=12` (22:08 to 22:16 on 2026-12-25), which laid
out every level of both steppings, then `make signoff THREADS=12
SIGNOFF_FLAGS=--record`, which ran the six sign-offs and the project's own
checks of both steppings (record `runs/2026-12-25-revision-1.4-layout2.rst`,
excerpts in `runs/signoff/`). All six configurations gave **SIGNOFF PASS**,
and the project's own checks (targets,
flat timing, scan shift of every chain, four-state reset) passed in both
steppings.

Release 1.4 is commit **37ce85c**. The commits from 5dd597b to it change
only documents, recorded figures, the tools README, and the bench and CI by
an option of the rate run for long streams of spilling updates (`make
spill-rate`, 20fd87b), which leaves the runs of record as they were. In the
record run's build folder, `signoff run signoff/NAME.toml -j 6 --release`
gave **SIGNOFF PASS** on all six configurations (29, 29, 30, 30, 30 and 31
checks passed), each report's figures equal to the record run's (record
`runs/2026-12-26-release-1.4.rst`, excerpts in `runs/signoff/release/`).
`make handoff THREADS=12` then built both steppings' hand-off folders there
(36 files in each manifest, the abstract check passing on every level).
The commits after 37ce85c change only documents, run records and a script
that reads a sign-off run's paths.

| target (specification) | bank base | bank ECO | overflow base | overflow ECO | top base | top ECO |
|---|---|---|---|---|---|---|
| sign-off verdict of the record run | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |
| setup at SS, core 1.067 GHz, fabric 800 MHz, 5% OCV (worst of both) | +61.3 ps | +61.3 ps | +115.6 ps | +116.2 ps | +37.8 ps | +26.7 ps |
| hold at SS / FF, 5 ps base, 10 ps ECO uncertainty | +22.5 / +8.2 ps | +34.1 / +10.0 ps | +24.5 / +10.2 ps | +31.7 / +10.1 ps | +25.5 / +9.0 ps | +24.2 / +5.6 ps |
| scan_en in scan_shift, setup at SS (4 ns budget) | +5,325.8 ps | +5,325.9 ps | +5,181.6 ps | +5,182.6 ps | +4,719.3 ps | +4,719.2 ps |
| flat timing, four bank placements, register and port paths, both modes (`make checks`) |  |  |  |  | PASS: setup +18.6 / +41.5 ps at SS, hold +9.5 ps FF | PASS: setup +15.0 / +41.6 ps, hold +6.0 ps FF, no pin over 120 ps |
| core clock arrival at the top's port registers, SS / FF (mean) |  |  |  |  | 670 / 423 ps | 670 / 423 ps |
| request rate at least 800 M/s (workload run) | 800.0 M/s | 800.0 M/s |  |  | 800.0 M/s | 800.0 M/s |
| resident lookup at most 24 core cycles (worst of every bench run) | 22 | 22 |  |  | 22 | 22 |
| one slot's updates, 533 M/s rated (rate run) | 533.7 M/s | 533.7 M/s |  |  | 533.7 M/s | 533.7 M/s |
| request cycles per answer after a wait, at most one (rate run) | 0.94 | 0.94 |  |  | 0.94 | 0.94 |
| spilling updates a core cycle, streams of 400 at PUB_DEPTH 4, from the first to the last tenth: 0.11 or more alone, 0.053 or more a bank with all four (interface, "Sustained rate and latency"; `make spill-rate` at edbc78a, the bench of 20fd87b and the RTL of 5dd597b, seeds 1 to 100) | 0.1149 to 0.1194 alone, 0.0544 to 0.0591 a bank with all four |  |  |  | 0.1149 to 0.1194, 0.0544 to 0.0591 |  |
| utilization: bank 48%, overflow 52% (`make checks`, 2 points allowed) | 49.0% | 49.3% | 52.1% | 52.5% |  |  |
| outline goals: die area (um2), strip aspect ratio 5.9 to 6.1 | 19,001 | 19,001 | 12,600 | 12,600 | 124,993, ratio 5.986 | 124,993, ratio 5.986 |
| static IR drop per rail (share 1.0% per partition, 1.5% top) | 0.17% | 0.17% | 0.17% | 0.17% | 0.94% | 0.94% |
| hold cells, under 6% of cell area base, 8% ECO | 0.97% | 1.59% | 3.73% | 4.41% | 2.83% | 3.05% |
| ECO cells added (cap 4%) / resized / moved (cap 2%), from the ECO stage's report |  | 702 (1,704) / 30 / 11 (852) |  | 468 (758) / 163 / 49 (379) |  | 335 (1,720) / 41 / 1 (860) |
| routing layers M1-M6, top M1-M7; DRC, LVS | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass | pass, pass |
| scan: eight core chains and one fabric chain, shift simulated (`make checks`) | 8 pass | 8 pass | 8 pass | 8 pass | 9 pass | 9 pass |
| line / branch coverage at least 90% | 97.7 / 97.8% | 97.7 / 97.8% | 99.4 / 99.0% (the store's bench) | 99.4 / 99.0% | 98.6 / 98.5% | 98.6 / 98.5% |
| mutants at least 85%, control at least 70% | 27/30 (one more proved equivalent), 18/20 | 27/30, 18/20 | 29/30, 20/20 (the store's bench) | 29/30, 20/20 | 26/30, 18/20 | 26/30, 18/20 |
| cells by sign-off's count (locked 50,000 / 36,000 / 22,000) | 35,275 | 35,275 | 14,033 | 14,033 | 22,374 own | 22,374 own |
| power on the workload at TT | 39.6 mW | 39.6 mW | 36.1 mW (the store's workload) | 36.1 mW | 202.5 mW (engine) | 202.6 mW (engine) |

Run names are records in `runs/` (`runs/DATE-NAME.rst`), and
`runs/runs.csv` is the table of all runs. `runs/signoff/` holds an excerpt
of each configuration's last sign-off report, written by
`scripts/signoff_excerpt.py`, with the own checks' summary lines, and
`runs/signoff.csv` the figures that sign-off recorded.

## Release 1.4

Release 1.4 is commit **37ce85c**, revision 1.4 of both steppings. The
design of record is 5dd597b (RTL frozen at ae3e84d), and the release runs
are described above.

What changed since release 1.3, and why:

- R18 and R19 (bank, 38a9142). A request that reaches its bank while a
  fill of its slot is queued is marked younger and parks behind the fill.
  The mark outlived its fill, and with a second fill of the slot the
  requests between the fills waited for each other and the fill for ever.
  Every copy of the mark is now cleared once no fill of its slot is queued.
  `l2p_bank_fifo` took the distance of a place from the read pointer in a
  32-bit size cast, which does not wrap, so a wrapped fill or request
  queue hid its first places from the bank's searches. The fill_race run of
  record now has both cases, which hang on revision 1.3 (run record "Faults
  of revision 1.3: bench cases before the repair") and pass on revision 1.4.
- R20 (bank, 5cbc979). A request that matched an unclassified buffer entry
  parked, so one slot's updates went through the park queue one at a time
  (58.2 M/s). A request two cycles behind the entry's update now forwards
  from it provisionally and parks at stage 3 only where the update parks,
  and a request one cycle behind (a lookup) parks as before. A provisional
  update that parks hands the youngest mark back to the entry it forwarded
  from. The rate run of record checks one slot's stream at 533 M/s. A first
  form that also forwarded one cycle behind (8ce2682) met the rate but took
  the bank over its utilization target, and was replaced (run record
  "Revision 1.4, second layout").
- Bank area (821e92b, fc30203). The bank is synthesized at high effort, and
  its placement and repairs up to routing give slack beyond their aim back
  as area. With the two-cycle forward the bank places at 47.3% and
  finishes at 49.0% (the first record run: 48.5% and 50.7%). The overflow
  store keeps its settings and its layout.
- R21 (top, 29f893c). Forced slot tokens cost about three request cycles
  for each answer after a wait, because the merge asked again before the
  previous token's free cycle had reached it. The fabric side now marks the
  token that answers a toggle and the merge waits for that token's cycle.
  The rate run of record allows at most one request cycle an answer (15
  for 16 measured) and no two within six fabric cycles (16 apart at the
  closest). The bounds on an answer after a wait grow to 2,870 core cycles
  (72 a configuration packet) and 2,898 for a parked lookup.
- R22 (constraints, a919015 to 6a19d90). `scan_en` is timed in scan_shift
  as an input with the scan ports' 4 ns against the core clock at every
  level and in both steppings, and the hand-off constraints carry it. At
  the top the two clock ports take one tester clock in phase in shift, so
  paths from ports reach either domain at the tester's period, and only
  register paths between the domains keep the 900 ps crossing bound. The
  integration notes ask DFT for that clocking. Two earlier forms, against
  each clock with the cross pairings cut or bounded, failed sign-off.
- The top's ECO aims transition repair 20% under the 120 ps limit (64e2ab2),
  since one pin of the first record run came to 129 ps in flat timing.
- The bench counts evict beats taken once the core reset is asserted as
  lost, as the interface allows (c29d2ed). The random run of record failed
  on such a beat with the new RTL's timing.
- The interface specification, design plan and integration notes state
  the repaired behaviour, and the interface was made exact where a reading
  found it vague or false (the cost of answers after a wait, the spill
  rate's traffic, waits of the request port hold, lookups that meet a later
  fill, FILL_STATUS, the core reset at the response port, slower clocks,
  configuration packets).
- The Murphi pipeline model has the two-cycle forward and the youngest
  mark with its hand-back, and passed `make model` (21.0 million states);
  without the hand-back it fails its new invariant.
- No ECO script, patch or metal change was written for a particular
  layout: the second stepping is the scripted ECO stage, run again on the
  new base.
- Cost against release 1.3, from the record runs: bank 35,275 cells by
  sign-off's count (35,981), setup +61.3 ps (+61.4), utilization 49.0%
  (49.2%); top 22,374 own cells (22,701), setup +37.8 ps (+60.7), hold
  +9.0 ps at FF (+7.7), ECO +26.7 ps and +5.6 ps (+60.7 and +6.9). Top
  power on the workload 202.5 mW (203.0), the bank's 39.6 mW (39.7).

## Release 1.3

Release 1.3 is commit **44ecdef**, revision 1.3 of both steppings. `signoff
run signoff/NAME.toml -j 14 --release` ran on each configuration after the
clean sign-off above, on its build folder (record
`runs/2026-12-25-release-1.3.rst`, excerpts in `runs/signoff/release/` at 7f6fadc):

| configuration | release verdict |
|---|---|
| l2p_bank | SIGNOFF PASS, 29 passed |
| l2p_overflow | SIGNOFF PASS, 29 passed |
| l2p_engine | SIGNOFF PASS, 30 passed |
| l2p_bank_eco | SIGNOFF PASS, 30 passed |
| l2p_overflow_eco | SIGNOFF PASS, 30 passed |
| l2p_engine_eco | SIGNOFF PASS, 31 passed |

What changed since release 1.2, and why:

- A reading of the response merge found that an answer after a wait had no
  bound while the fabric sent requests that the pipeline answers (design
  review, "Revision 1.3", R14 to R17). The merge wrote such answers only
  into a cycle that another request answered otherwise had left free, or
  while the response FIFO looked nearly dry, which at two requests in three
  fabric cycles or more it never does. The bench now shows it: on revision
  1.2's RTL the codec run of record (with the waited_stream phase) finds a
  refitting update, an overflow lookup, an evict of an overflowed slot and
  a spilling update still unanswered 3,470 core cycles after acceptance
  behind a stream of lookups into the other banks, FILL_STATUS not updated
  and `fill_ready` low for 3,188 cycles (run record "Answers after a wait:
  bench before the RTL change").
- 4818740 adds slot tokens: the fabric side writes a token into the
  request FIFO in a cycle that takes no request, steering passes it on, and
  the merge owns a free response cycle 14 core cycles later, exactly where
  the missing request's response would have been, so no pipeline-class
  response moves. Tokens fill cycles without a request while answers wait,
  and once the merge's wait count reaches 1,024 the fabric side keeps
  `req_ready` low for one cycle per token, one token at a time, at most one
  cycle in six. Port-idle writes need no request due in the next two
  cycles (R15), and counted-fill beats pop without a response cycle (R16).
  The interface gives the bounds, derived in the design plan: 2,660 core
  cycles from the bank's answer to the port during map traffic, 58 more for
  each configuration packet, and 2,688 from the update's answer for a lookup
  parked behind it. It qualifies the request port hold's claim for traffic
  that does not take the banks in turn (R17).
- On revision 1.3 behind the same streams the answers come within 1,129
  core cycles at 800 M/s and 110 at 533 M/s, the parked lookup under the
  probe's traffic 18 to 23 cycles after its update, `fill_ready` never
  falls, and every resident lookup stays at 22 or less. `make
  bench-lookup-seeds` (the workload and waited_stream at seeds 1 to 200,
  the workload at 800.0 M/s in every seed) and `make bench-depths` pass.
- A first version of the wait count, which also counted the cycles of
  configuration answers, missed setup on the top's global routes by 63.2 ps
  and was not kept (run record "Top layout of revision 1.3").
- Cost against release 1.2, from the record runs: top 22,701 own cells (+286), cell
  area 7,411.9 um2 (+160.3), setup +60.7 ps (-15.0), hold +19.3 ps at SS
  (-7.1) and +7.7 ps at FF (+0.1); the ECO stepping +60.7 ps setup (-14.6)
  and +6.9 ps FF hold (-2.4), with 457 cells added (465). The mean core
  clock insertion of the top's registers is 752 ps at SS (645). Top power
  on the workload 203.0 mW (204.4), the bank's 39.7 mW (40.0) on the
  bench's longer workload run. Flat timing: setup +54.3 ps at SS (the
  same), hold +8.3 ps at FF on registers and +16.1 ps on ports (+9.3 and
  +8.0). The bank's and the store's databases of both steppings are
  byte for byte release 1.2's.
- The RTL is frozen again at **4818740** (revision 1.3); the commits after
  it change the bench's runs of record, the documents and the recorded
  figures. After the release, the interface's sentence on the sustained
  workload was made exact: release 1.3's text says that `req_ready` never
  falls for a slot token there, which the bench's workload shows at seeds 1
  to 200 but no derivation guarantees for a longer stream.

Erratum of releases 1.0 to 1.2: the interface specification ("Request port
hold") said that a lookup parked behind an update of its slot that leaves
the line compressed is answered within 28 core cycles of the update as long
as its bank is sent nothing else but evicts of other slots. That holds only
while the other banks' traffic leaves the merge free; under a stream of
requests that the pipeline answers it had no bound at all. Revision 1.3
states 2,688 core cycles whatever the other banks are sent, and 28 with the
other banks idle. Release 1.2 also still gave 12 park places in one row of
the meeting cases, where its queue has 9.

## Release 1.2

Release 1.2 is commit **96ffbe0**, revision 1.2 of both steppings. `signoff
run signoff/NAME.toml -j 14 --release` ran on each configuration after the
clean sign-off above, on its build folder (record
`runs/2026-12-24-release-1.2.rst`, excerpts in `runs/signoff/release/` at 9cf7119):

| configuration | release verdict |
|---|---|
| l2p_bank | SIGNOFF PASS, 29 passed |
| l2p_overflow | SIGNOFF PASS, 29 passed |
| l2p_engine | SIGNOFF PASS, 30 passed |
| l2p_bank_eco | SIGNOFF PASS, 30 passed |
| l2p_overflow_eco | SIGNOFF PASS, 30 passed |
| l2p_engine_eco | SIGNOFF PASS, 31 passed |

What changed since release 1.1, and why:

- Release 1.1 missed the bank's utilization target: 51.9% against 48%
  with 2 points allowed, since its park queue of 12 places grew the bank
  by 10% inside release 1.0's outline. 024492f gives the park queue 9
  places, and the request port holds at 7 committed places, one above the
  deepest commitment of the sustained workload (6). The workload at seeds 1
  to 200 never raises the hold and runs at 800.0 M/s in every seed, and the
  bench's bounded traffic fills the queue to 9 without a new request
  finding it full (design plan, "Request port hold"). The router's
  settings, inferred clock gates and 10 places were tried first (run record
  "Bank utilization after release 1.1"). On c6f3b7a the bench of record,
  `make bench-lookup-seeds` (seeds 1 to 200), `make bench-depths` (the
  update stream into one bank at 534.2 to 535.1 M/s at PUB_DEPTH 4, 6 and
  8, rated 533.6) and `make prove-stage3` pass.
- c790c9d: the bank's repair on global routes aims for 35 ps of setup
  slack (10 ps before), since the smaller netlist finished at +26.4 ps
  with the old aim. The overflow store keeps 10 ps, and its final DEF is
  release 1.1's. c6f3b7a: CI holds the placed bank to its target again
  (47.6%).
- Cost against release 1.1, from the record runs: bank 35,981 cells
  (-2,612), cell area 6,459.7 um2 (-358), setup +61.4 ps (+12.6), fast hold
  +10.5 ps (-0.5); top 22,415 own cells (unchanged), setup +75.7 ps
  (+23.5), fast hold +7.6 ps (-0.8), core clock insertion 645 ps at SS (713
  before). Power on the workload: bank 40.0 mW (-0.4), top 204.4 mW
  (-2.4). The bounded overflow_mix is taken at 551.9 M/s (558.9), with
  its worst resident lookup at 23 core cycles (22), and the rate run's
  spill windows gave 0.125 spilling updates a core cycle into one bank and
  0.055 a bank with all four (0.118 and 0.061).
- The RTL is frozen again at **024492f** (revision 1.2); the commits after
  it change the layout scripts, the CI floorplan check, the documents and
  the recorded figures, and after the release the bench (a last phase of
  the fill_race run, which release 1.2's sign-off did not run).

## Release 1.1

Release 1.1 is commit **a9d4a98**, revision 1.1 of both steppings. It
misses the bank's utilization target (51.9%), which release 1.2 meets. Its
figures are in `runs/2026-12-24-release-1.1.rst`, and it stays buildable
from its commit. `signoff run signoff/NAME.toml -j 14 --release` ran on
each configuration after a clean sign-off, on its build folder (excerpts
in `runs/signoff/release/` at 5dff45f):

| configuration | release verdict |
|---|---|
| l2p_bank | SIGNOFF PASS, 29 passed |
| l2p_overflow | SIGNOFF PASS, 29 passed |
| l2p_engine | SIGNOFF PASS, 30 passed |
| l2p_bank_eco | SIGNOFF PASS, 30 passed |
| l2p_overflow_eco | SIGNOFF PASS, 30 passed |
| l2p_engine_eco | SIGNOFF PASS, 31 passed |

What changed since release 1.0, and why:

- Release 1.0's erratum: resident lookups missed the interface's bound of
  24 core cycles at 9 of workload seeds 1 to 50 (worst 33; 38 of seeds 1 to
  200, worst 34) and in banks-in-turn traffic whose share of one bank needs
  the overflow store (111, and 509 behind a full park queue). A new update
  that found every pending-update buffer entry busy waited at stage 0, and
  every later request of its bank with it. In the revision no request that
  reaches stage 0 on time waits there: an update without a buffer entry, an
  update or evict without a message place, and a request behind an
  unclassified entry of its slot park; a lookup without a message place goes
  on and parks only if its line is a pointer. The park queue has 12 places,
  and a bank with fewer than three free raises `rq_hold`, which stops the
  request port (`req_ready` low) before a full queue can reach an accepted
  request (design plan, "Waits of a new request" and "Request port hold";
  interface specification, "Request port hold").
- The bench of record now carries that traffic: the workload run at 13
  seeds, an overflow-heavy mix and a full park queue (overflow_mix), and
  ordering behind a full buffer (ordering), all failing on release 1.0
  (`runs/2026-12-24-bench-bounded-traffic.rst`) and passing on the revision
  with every resident lookup at 22. `make bench-lookup-seeds` (seeds 1 to
  200) and `make bench-depths` (PUB_DEPTH 6 and 8) pass and run in CI.
- Layout: the bank keeps release 1.0's pins (`flow/bank/pins.txt`), the
  top's clock nets across the channels get buffers at the spines, and the
  top repairs on its extracted wires after routing (design review,
  "Revision 1.1"). The overflow store's layout is release 1.0's (the same
  final DEF).
- Cost against release 1.0, from the sign-off reports: bank 38,593 cells
  (+3,730, +10.7%), cell area 6,818 um2 (+579), setup +48.8 ps (+11.8);
  top 22,415 own cells (+218), setup +52.2 ps (+5.5), hold at FF +8.4 ps
  (+5.1); overflow store unchanged. Power on the workload: bank 40.4 mW
  (+0.8), top 206.8 mW (+3.2).
- The RTL is frozen again at **9c37b8a** (revision 1.1); the commits after
  it change the bench, the layout scripts, the sign-off configurations (the
  ECO top's crossing list), the CI floorplan check and the documents.

## Release 1.0

Release 1.0 is commit **7701bf6**. Erratum: it misses the interface's
resident-lookup bound of 24 core cycles in part of the banks-in-turn
traffic that the bound covers (worst 34 at workload seed 149, 509 behind a
full park queue), as its open list said; revision 1.1 mends it (above). Its
figures are in `runs/2026-12-24-release-1.0.rst`, and it stays buildable from
its commit. `signoff run signoff/NAME.toml -j 14
--release` ran on each configuration after a clean sign-off, on
its build folder (excerpts in `runs/signoff/release/` at cc3486d):

| configuration | release verdict |
|---|---|
| l2p_bank | SIGNOFF PASS, 29 passed |
| l2p_overflow | SIGNOFF PASS, 29 passed |
| l2p_engine | SIGNOFF PASS, 30 passed |
| l2p_bank_eco | SIGNOFF PASS, 30 passed |
| l2p_overflow_eco | SIGNOFF PASS, 30 passed |
| l2p_engine_eco | SIGNOFF PASS, 31 passed |

At a release the sign-off command counts only a level's bench of record.
The overflow store's is now its own bench (`tb/l2p_overflow_tb.sv`), which
checks every answer beat and credit against the partition links and
catches 29 of its 30 mutants and all 20 control mutants. The engine bench
still tests the store inside the top. An earlier candidate, ddb6af6,
failed the release bars on the store's mutants, 25 of 30 with the engine
bench alone (`runs/2026-12-23-release.rst`).

## Open and not checked

- The top's setup margin by sign-off is +37.8 ps at SS in the base and
  +26.7 ps in the ECO, against +55.5 and +50.3 ps in the first record run
  of revision 1.4 and +60.7 ps in release 1.3. Flat timing of registers at
  SS is +18.6 ps in the base and +15.0 ps in the ECO (first record run
  +51.2 and +45.4). The record run's paths show where the margin goes (run
  record "Top setup margin of revision 1.4"): the base's worst core paths
  end at the hub's fill registers and pass hold buffers that the top's
  layout put there. `fill_valid` to the fill buffer's `empty` (+37.8 ps)
  passes a 75 ps HB3xp67 on the port's net, whose hold at FF is +50 ps;
  the buffer's read index to `east_data[47]` (+38.2 ps) passes three
  (170 ps at SS), put there for the short paths from the buffer's words,
  which the hub's east clock gate captures 80 ps late at FF; they leave
  +70 ps of hold at FF. The ECO's worst path is a spine register into
  bank 2's `in_data` across the strip, through eleven buffers, one of
  them added by the ECO's transition repair. No attempt was made to win
  the margin back.
- The top's timing-view sessions of `make handoff` print a worst hold of
  -2.3 ps (base) and -7.2 ps (ECO) at the typical corner. The ECO's is on
  the evict outputs against their 0 ps minimum budget (the base's path was
  not printed). Those sessions count the
  budget from the register that the layout tool takes for the mean
  arrival (`u_spine.rq_credit_mid[3]`, 511 ps at TT where the mean is 479
  ps), while sign-off chooses its own reference and passes hold at TT by
  +14.3 ps (base) and +12.1 ps (ECO). Counted from the mean arrival, as
  the integration notes state the budgets, the worst such output keeps
  about +11 ps. The slow and fast sessions print no hold miss. Not looked
  into further (run record "Release 1.4").
- The bank's final utilization is 49.0% (49.3% in the ECO) against the
  48% target, within the 2 points that the own check allows but not at
  the target. The outline is locked, so only fewer cells can bring it
  down; the hold cells and the clock tree are already small (0.97% and
  about 75 um2).
- The bound on an answer after a wait is wide: 2,870 core cycles, most of
  it the 1,024 counted cycles that the merge waits before it keeps the
  request port free, which the sustained workload must not reach (at most
  467 in a probe copy of the merge over seeds 1 to 200, on revision 1.3).
  Where requests that need the overflow store come more than about 1,000
  requests apart at the full rate, each of their answers costs one request
  cycle (15 cycles for 16 answers in the rate run, 799.25 M/s). A lookup
  parked behind an update whose answer also waited can take that time
  twice, once for each answer (2,154 core cycles from acceptance in the
  waited_stream phase, within the interface's bound from the update's
  answer).
- A lookup one core cycle behind an update of its slot parks behind it
  (the provisional forward serves only requests two cycles behind). Its
  answer keeps the parked lookup's bound. The bench's worst resident
  lookup is still 22 core cycles.
- Stage 2's checks of a provisional forwarder (`s2_source_parked`,
  `s2_source_gone` in `l2p_bank`) are left from the first form of R20 and
  can no longer fire, since a forwarder two cycles behind learns its
  entry's class at stage 1. Their two branches (lines 1201 and 1205) are
  among the bank's uncovered lines and branches, and control mutant 94 is
  in them, which no test can catch. They stay in the signed-off RTL.
- The bench of record takes 26.7 s (top) in the record run and 25.2 s in
  the release run, of the 40 s that sign-off's bench check asks for. In
  the CI run on 908e7f7 the check noted 44 s in all (a note, not a
  failure; the bench is the one of 20fd87b), and in the CI run on ddf8bde
  it printed no such note, so the margin depends on the machine's load.
- Survivors of the record run's mutant sample, with the bars met (bank 27
  of 30 and 18 of 20 control, top 26 of 30 and 18 of 20, store 29 of 30 and
  20 of 20). Bank survivor 2 has no better test yet: it turns the distance
  of the fill queue's place 0 from the read pointer into that of place 1,
  and no bench run reaches a search that the wrong flag changes. Bank
  control 94 is in the unreachable stage-2 checks above. The top's
  survivors 5, 12, 21 and 26 and control 94 and 107 are release 1.3's,
  with the reasons given for them. Bank 5, 9 and control 91 (release 1.3's
  92, proved redundant, `make prove-stage3`) and the store's 4 keep their
  reasons from release 1.0 (design review, "Closure of the base design" and
  "Release 1.0").
- Spill rate: the rate run's stream of spilling updates (different slots,
  each line's payload full, each update widening one 8-bit delta to 16
  bits) is rated at 0.11 a core cycle or more into one bank and 0.053 or
  more a bank with all four, over streams of 400 rated from the first to
  the last tenth of their acceptances, against one update every two cycles
  for updates that fit. `make spill-rate` at edbc78a, seeds 1 to 100, gave
  0.1149 to 0.1194 and 0.0544 to 0.0591 (run record "Spill rate over a
  hundred starts").
  The interface states the rate for that stream alone, since other streams
  of spilling updates may be taken more slowly; the bench does not run
  them. The outbox's cap of two owed beats limits the rate. In `make
  spill-depth` at 1b0a329 (run record "Spill rate over long streams") the
  spill queues held at most 4 of their 8 beats (3 in every run but
  fill_race), and with 6-beat queues every run passed; the two long
  streams run there (seeds 1 and 2) gave 0.115 and 0.118 alone, and the
  rate run's window at seed 4 gave 0.116 (0.125 with 8 beats). 6-beat queues would save 1,232 of the queues' 5,008
  flops. Either the interface states the rating for updates that fit and
  the queues shrink, or the cap and the credits grow: a later stepping's
  choice (partition links, "Spine"; design plan, "Credit counts").
- The top's own logic has 22,374 cells by sign-off's count in the record
  run, over the locked 22,000 (release 1.3: 22,701); the size check allows
  33,000 and passes. The
  design plan's planned sizes are now the synthesized counts ("Cells by
  unit"), but the comments of the locked limits still give the first
  estimates.
- Hold margins at the top are +9.0 ps at FF in the base and +5.6 ps in the
  ECO (10 ps uncertainty) by sign-off, and +9.5 ps and +6.0 ps on
  registers by flat timing (release 1.3: +7.7, +6.9, +8.3 and +7.7 ps).
  The bank alone holds +8.2 ps at FF in the base, against +10.6 ps in the
  first record run, since area recovery leaves it fewer hold cells.
- The three SPEF files of a level are one extraction under each corner's
  name, since the kit has one set of extraction rules.

Paths through the SRAMs rest on the macro's typical-only timing view, and
the SRAM power is the specification's 5 mW per macro, so those figures are
estimates. The kit has no LVS deck for devices: sign-off traces the GDS's
metal and vias to the cells' pins. DRC runs on a sample of windows, as the
command does by default. The top is signed off with the partitions'
abstracts and timing views; `make check-flat-timing` times it flat with
every bank placement.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make -k ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the top, synthesizes and places the bank partition, proves the
placed bank netlist equal to its RTL, runs early sign-off on every level,
holds the placed bank to the floorplan and scan targets
(`scripts/check_floorplan.py`), runs the bank's stage 3 proof, the workload
and the waited_stream run at seeds 1 to 200 (`make bench-lookup-seeds`) and
the bounded runs at PUB_DEPTH 6 and 8 (`make bench-depths`) and the long
streams of spilling updates (`make spill-rate`). The placed bank
stands at 47.3% there (target 48%). A run of `.ci/run` with an empty HOME
in a clean clone of ddf8bde passed (68 minutes; the top's mutants 26 of
30, the placed bank at 47.3%, 200 seeds in 663 s, the long spill streams
in 25 s). Other targets:

| target | what it does |
|---|---|
| `make signoff` | both steppings of every level rebuilt to GDS, the six sign-off configurations and the own checks of both steppings; it names the steps that failed |
| `make synth LEVEL=bank` | synthesis of one level (`bank`, `overflow`, `top`) |
| `make place-bank` | floorplan, power grid, scan swap, placement and chain stitching |
| `make final-bank` | clock tree, routing, fill and the final database |
| `make gds-bank` | GDS of a level from its final database |
| `make views-bank` | abstract and one timing view per corner, each in a session of its own |
| `make eco` | the second-stepping ECO: the partitions, their new views, then the top (`make eco-bank`, `eco-overflow`, `eco-top` singly) |
| `make handoff` | the hand-off views of both steppings in `build/handoff/base` and `build/handoff/eco` (integration notes, "Hand-off files") |
| `make bench` | every testbench run in the two-state simulator |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make checks CHECK_STAGE=final` | the project's own checks of the base: targets, flat timing, scan shift, four-state reset (`CHECK_STAGE=eco` for the second stepping) |
| `make signoff-bank SIGNOFF_FLAGS=--record` | the whole sign-off of one level's base (`signoff-eco-bank` for its second stepping) |
| `make cell-breakdown` | each level's cells by unit from synthesis (design plan, "Cells by unit") |
| `make pictures` | the layout pictures in `doc/images` |
| `make prove-stage3` | the bank's stage 3 proof (design review, "Release 1.0"), with the false property it must refuse |
| `make link-rates` | the message rates that the engine's workload puts on the overflow store's links, against the store bench's workload |
| `make spill-depth` | the bench's runs with smaller spill queues (`SPILL_DEPTH_CREDITS`), and the deepest occupancy reached |
| `make bench-lookup-seeds` | the workload and waited_stream runs at seeds 1 to 200 (`LOOKUP_SEEDS`), each alone; in CI, 11 to 15 minutes |
| `make spill-rate` | the rate run with streams of 400 spilling updates (`SPILL_UPDATES`, 40 to 460) at seeds 1 to 6 (`SPILL_SEEDS`), rated from the first to the last tenth of each stream's acceptances; fails if a run fails; in CI, under a minute |
| `make bench-depths` | the codec (with waited_stream and parked_probe), rate, workload, overflow_mix and ordering runs with PUB_DEPTH 6 and 8; in CI, about 4 minutes |

Thread counts are pinned: the layout stages' stamps hold `THREADS` (8 by
default), and a run at another count lays the design out again, possibly
differently. Releases 1.2 and 1.3 and the record runs of revision 1.4 were built at `THREADS=12`; the bank's layout at 8
threads gave the same figures (run record "Bank utilization after release
1.1").

The project needs the `signoff` command installed on the machine (the
sign-off of record; the project does not wrap or copy its checks), the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout for the
GDS and pictures, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) lists with their versions
and the step each runs. All commands that name a tool live in `tools/`.

| bank | overflow store |
|---|---|
| ![Bank partition after routing (run revision-1.4-layout2, the record run's layout of 5dd597b): four SRAMs in pairs at the west and east edges, the datapath between them](doc/images/l2p_bank.png) | ![Overflow partition after routing (run revision-1.4-layout2; the same layout as releases 1.0 to 1.3)](doc/images/l2p_overflow.png) |

The pictures are drawn by `make pictures` (`scripts/layout_picture.py`) from
each level's final DEF.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/` | the self-checking top-level testbench, the overflow store's own bench and the simulation models of the SRAM and clock gates |
| `model/` | the reference model of the line codec (`l2p_model.py`) and the Murphi protocol models |
| `doc/` | the plan, the interface specification, the partition links, the integration notes and the design review |
| `constraints/` | SDC by level and mode, with the second stepping's beside the base's |
| `flow/` | floorplan, power grid, placement, clock tree, routing, final, ECO and hand-off stages |
| `scripts/` | the project's own checks and helpers of the Makefile |
| `signoff/` | sign-off configurations of both steppings, the specification's limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off excerpts |
| `tests/` | inputs the project writes itself (`tests/cases/`, with the cases each own check was seen to fail on), the spill-depth and link-rate harnesses and the stage 3 proof |
| `tools/` | everything that names a tool, with versions |
