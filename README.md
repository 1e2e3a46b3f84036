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

![Top level after routing (run signoff-both-steppings, 4911f91; the base that both steppings share): the hub at the west end, the four banks and the overflow store as blocks between the north and the south spine](doc/images/l2p_engine.png)

## What is signed off

Both steppings of all three levels are signed off: `l2p_bank`,
`l2p_overflow` and `l2p_engine` and their ECO configurations
(`*_eco.toml`) each gave **SIGNOFF PASS** from one clean `make signoff`,
with setup met, the ECO within its caps, no flop and no clock-tree cell
added (sign-off's frozen check), and the project's own checks passing on
both steppings: targets, flat timing with all four bank placements (register
and port paths, and every pin's transition), scan shift through every chain
and the four-state reset. The pending list (`signoff/pending`) is empty.
What is not signed off is the release: see "Release 1.0" below.

Every figure below comes from the run **signoff-both-steppings**: `make
signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 4911f91 with
an empty build folder (record `runs/2026-12-23-signoff-both-steppings.rst`,
excerpts in `runs/signoff/`), unless a row names another run. The base and
ECO columns are the first and second stepping.

| target (specification) | bank base | bank ECO | overflow base | overflow ECO | top base | top ECO |
|---|---|---|---|---|---|---|
| sign-off verdict | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |
| setup at SS, core 1.067 GHz, fabric 800 MHz, 5% OCV (worst of both) | +37.0 ps | +37.0 ps | +115.6 ps | +116.2 ps | +46.7 ps | +46.4 ps |
| hold at SS / FF, 5 ps base, 10 ps ECO uncertainty | +19.2 / +7.8 ps | +36.2 / +11.4 ps | +24.5 / +10.2 ps | +31.7 / +10.1 ps | +4.2 / +3.3 ps | +22.7 / +3.5 ps |
| data transition, 160 ps base, 120 ps ECO (worst pin at SS) | 0 over, 120.7 ps | 0 over, 104.1 ps | 0 over, 132.6 ps | 0 over, 107.6 ps | 0 over | 0 over |
| clock transition 80 ps (clock-pin slew) | 32.8 ps | 32.8 ps | 27.6 ps | 27.6 ps | 32.8 ps | 32.8 ps |
| flat timing, four bank placements, register and port paths, both modes (`make checks`) | | | | | setup +30.8 ps SS; hold +2.2 ps FF; 0 pins over 160 ps | setup +30.8 ps SS; hold +4.7 ps FF; 0 pins over 120 ps |
| core clock insertion at SS / FF (mean, own registers) | 230 / 131 ps | 230 / 131 ps | 220 / 126 ps | 220 / 126 ps | 763 / 500 ps | 763 / 500 ps |
| request rate at least 800 M/s (workload run) | 800.0 M/s | 800.0 M/s | 800.0 M/s | 800.0 M/s | 800.0 M/s | 800.0 M/s |
| resident lookup at most 24 core cycles | 22 | 22 | 22 | 22 | 22 | 22 |
| utilization: bank 48%, overflow 52% (`make checks`) | 47.5% | 47.8% | 52.1% | 52.5% | | |
| outline goals: die area (um2), strip aspect ratio 5.9 to 6.1 | 19,001 | 19,001 | 12,600 | 12,600 | 124,993, ratio 5.986 | 124,993, ratio 5.986 |
| channels between partitions at most 12 um | | | | | 3.996 um, all four | 3.996 um, all four |
| static IR drop per rail (share 1.0% per partition, 1.5% top) | 0.17% | 0.17% | 0.17% | 0.17% | 0.91% | 0.91% |
| SLVT at most 32% of cells | 6.8% | 6.7% | 0.1% | 0.2% | 23.0% | 22.3% |
| hold cells, under 6% of cell area base, 8% ECO | 1.15% | 1.79% | 3.73% | 4.41% | 1.25% | 2.22% |
| ECO cells added (cap 4%) / resized / moved (cap 2%) | | 706 (1,663) / 21 / 13 (831) | | 468 (758) / 163 / 49 (379) | | 1,266 (1,688) / 11 / 1 (844) |
| routing layers M1-M6, top M1-M7; router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| scan: eight core chains and one fabric chain, shift simulated (`make checks`) | 8 pass | 8 pass | 8 pass | 8 pass | 9 pass | 9 pass |
| no control output unknown after reset, four-state (`make checks`) | | | | | RTL and netlist pass | RTL and netlist pass |
| line / branch coverage at least 90% | 98.0 / 98.3% | 98.0 / 98.3% | 99.4 / 99.0% | 99.4 / 99.0% | 98.8 / 98.7% | 98.8 / 98.7% |
| mutants at least 85%, control at least 70% | 26/30, 17/20 | 26/30, 17/20 | 29/30, 20/20 (with the store's bench) | 29/30, 20/20 | 26/30, 19/20 | 26/30, 19/20 |
| cells by sign-off's count (locked 50,000 / 36,000 / 22,000; design plan sizes 34,900 / 14,100 / 22,200) | 34,863 | 34,863 | 14,033 | 14,033 | 22,197 own | 22,197 own |
| power on the workload at TT | 39.7 mW | 39.7 mW | 34.9 mW | 34.9 mW | 202.4 mW (engine) | 202.5 mW (engine) |

Run names are records in `runs/` (`runs/2026-12-23-NAME.rst`), and
`runs/runs.csv` is the table of all runs. `runs/signoff/` holds an excerpt
of each configuration's last sign-off report, written by
`scripts/signoff_excerpt.py`, with the own checks' summary lines, and
`runs/signoff.csv` the figures that sign-off recorded.

## Release 1.0

Release 1.0 is commit **ddb6af6**: its RTL, layouts and scripts are those
of the clean sign-off above (4911f91), and it holds that run's recorded
figures. `signoff run --release` was then run on each configuration
(record `runs/2026-12-23-release.rst`):

| configuration | release verdict | what failed |
|---|---|---|
| l2p_bank | SIGNOFF PASS | |
| l2p_overflow | SIGNOFF FAIL | mutants, 25 of 30 (83.3%) |
| l2p_engine | SIGNOFF FAIL | levels only: the overflow store's verdict |
| l2p_bank_eco | SIGNOFF PASS | |
| l2p_overflow_eco | SIGNOFF FAIL | mutants, 25 of 30 (83.3%) |
| l2p_engine_eco | SIGNOFF FAIL | levels only: the overflow store's verdict |

**The design is not signed off at the release bars.** At a release the
sign-off command counts only the bench of the whole engine for mutants, and
that bench catches 25 of the overflow store's 30 (83.3%, at least 85%
needed); the store's own bench, which brings it to 29 of 30 at every other
run, does not count there. The five survivors lie in logic whose effect no
port of the engine shows: the line echoed on the store's answers, which no
bank reads, spill credit counts above the 3 that the engine ever reaches,
and a spill entry's clock gate in reset. Three attempts (a link monitor
inside the engine bench, which the design check refuses; a directed engine
run, which cannot fill a spill queue; the store's own bench) did not reach
them at a release, so the release goes ahead with the item open. The top
fails its release only through its levels check, on the store's verdict.
The item cannot be a row of `signoff/pending`, since nothing fails under it
at the sign-off runs.

## Open and not checked

- Release bars: the overflow store's mutants at a release, 25 of 30
  (83.3%) against 85%, and through it the top's levels check; see "Release
  1.0".
- Bank mutants: four of the 30 (survivors 5, 9, 12 and 14) and three of
  the 20 control mutants (92, 101 and 108) survive the bench. The bars pass
  (86.7% and 85%), but no better test has been written for them yet; their
  places are in the excerpt `runs/signoff/l2p_bank.txt`.
- Top and overflow store mutants: survivors 5, 12, 21 and 26 at the top and
  4 in the store remain. The design review ("Closure of the base design")
  gives the reason for each: logic that no input reaches (the outbox credit
  compare that never sees 3, the park queue's diagonal age bit, a spill
  entry's clock gate in reset) or timing that no port relies on. The RTL
  stays frozen, and the bars pass, so the pending list holds none of them.
- The top's own logic has 22,197 cells by sign-off's count, 1% over the
  locked 22,000; the size check allows 33,000 and passes. The design plan's
  planned sizes are now the synthesized counts ("Cells by unit"), but the
  comments of the locked limits still give the first estimates.
- Hold margins are small at the top: +3.3 ps at FF and +2.3 ps at TT in
  the base, +3.5 ps at FF in the ECO (10 ps uncertainty), by sign-off, and
  +2.2 ps on register paths by flat timing of the base.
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
placed bank netlist equal to its RTL, runs early sign-off on every level, and
holds the placed bank to the floorplan and scan targets
(`scripts/check_floorplan.py`). Other targets:

| target | what it does |
|---|---|
| `make signoff` | both steppings of every level rebuilt to GDS, the six sign-off configurations and the own checks of both steppings; it names the steps that failed |
| `make synth LEVEL=bank` | synthesis of one level (`bank`, `overflow`, `top`) |
| `make place-bank` | floorplan, power grid, scan swap, placement and chain stitching |
| `make final-bank` | clock tree, routing, fill and the final database |
| `make gds-bank` | GDS of a level from its final database |
| `make views-bank` | abstract and one timing view per corner, each in a session of its own |
| `make eco` | the second-stepping ECO: the partitions, their new views, then the top (`make eco-bank`, `eco-overflow`, `eco-top` singly) |
| `make handoff` | the hand-off views of both steppings in `build/handoff/base` and `build/handoff/eco` (doc/integration.rst) |
| `make bench` | every testbench run in the two-state simulator |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make checks CHECK_STAGE=final` | the project's own checks of the base: targets, flat timing, scan shift, four-state reset (`CHECK_STAGE=eco` for the second stepping) |
| `make signoff-bank SIGNOFF_FLAGS=--record` | the whole sign-off of one level's base (`signoff-eco-bank` for its second stepping) |
| `make cell-breakdown` | each level's cells by unit from synthesis (design plan, "Cells by unit") |
| `make pictures` | the layout pictures in `doc/images` |

Thread counts are pinned: the layout stages' stamps hold `THREADS` (8), and
a run at another count lays the design out again, differently.

The project needs the `signoff` command installed on the machine (the
sign-off of record; the project does not wrap or copy its checks), the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout for the
GDS and pictures, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) lists with their versions
and the step each runs. All commands that name a tool live in `tools/`.

| bank | overflow store |
|---|---|
| ![Bank partition after routing (run signoff-both-steppings, 4911f91; the layout is unchanged since ca276e9): four SRAMs in a row, the datapath column between them](doc/images/l2p_bank.png) | ![Overflow partition after routing (run signoff-both-steppings, 4911f91; unchanged since ca276e9)](doc/images/l2p_overflow.png) |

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
| `tests/cases/` | inputs the project writes itself, including the cases each own check was seen to fail on |
| `tools/` | everything that names a tool, with versions |
