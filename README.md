# Filefish-L2P map engine

Filefish-L2P is the compressed logical-to-physical map engine of an
enterprise SSD controller, built in ASAP7. It holds 4,096 slots of 128-bit
compressed lines, each mapping eight 4 KB pages as a base address plus packed
deltas, and answers lookups and updates at one request per fabric cycle
(800 M/s). Lines that no longer compress spill to an overflow store of 512
plain 256-bit blocks. The core runs at 1.067 GHz and the fabric ports at
800 MHz. The block is a 6:1 strip with two hardened partitions: the bank,
placed four times, and the overflow store, with 20 SRAM macros in all.

![Top level after routing (commit 1c6b3e7): the hub at the west end, the four banks and the overflow store as blocks between the north and the south spine](doc/images/l2p_engine.png)

| bank | overflow store |
|---|---|
| ![Bank partition after routing (commit ca276e9): four SRAMs in a row, the datapath column between them](doc/images/l2p_bank.png) | ![Overflow partition after routing (commit ca276e9)](doc/images/l2p_overflow.png) |

The pictures are drawn by `make pictures` (`scripts/layout_picture.py`) from
each level's final DEF.

The design is **not signed off**. The bank partition signs off in full
(SIGNOFF PASS). The overflow store fails only on mutants (SIGNOFF OPEN, the
miss on the pending list), and the top fails only on its own mutants and
on the overflow store's open item (SIGNOFF OPEN). The table gives the state of each target of the specification, with the run and
commit each figure comes from.

| target (specification) | bank | overflow | top | run, commit |
|---|---|---|---|---|
| sign-off verdict | **SIGNOFF PASS** | SIGNOFF OPEN: fails only on mutants (25 of 30, 85% needed) | SIGNOFF OPEN: fails only on its mutants (25 of 30) and, through its levels check, on the overflow store's open mutants | signoff-all-levels, 1c6b3e7 |
| core clock 1.067 GHz at SS, setup | +37.0 ps | +115.6 ps | +3.2 ps (worst path scan_in[1] into bank 0 in func mode); +21.6 ps in the flow's report | signoff-all-levels, 1c6b3e7 |
| fabric clock 800 MHz, setup | | | met by sign-off; +286 ps flat | signoff-all-levels; flat timing, 1c6b3e7 |
| hold at SS and FF, 5 ps uncertainty | +19.2 / +7.8 ps | +24.5 / +10.2 ps | +21.6 / +3.8 ps | signoff-all-levels, 1c6b3e7 |
| flat timing, four bank placements, registers across the boundaries | | | setup +30.8 ps SS, hold +17.4 ps SS, +5.4 ps FF, both modes | make check-flat-timing CHECK_STAGE=final, 1c6b3e7 |
| data transition 160 ps, clock 80 ps | pass | pass | pass (worst data 115 ps, clock pins 30.5 ps at TT) | signoff-all-levels, 1c6b3e7 |
| request rate at least 800 M/s | 800.0 M/s (workload run) | 800.0 M/s | 800.0 M/s | signoff-all-levels bench, 1c6b3e7 |
| resident lookup at most 24 core cycles | 22 | 22 | 22 | signoff-all-levels bench, 1c6b3e7 |
| utilization: bank 48%, overflow 52% | 47.5% | 52.1% | | check-targets on the final layouts, 1c6b3e7 |
| outline derived at RTL freeze (die width x height, area) | 168.9 x 112.5 um, 19,001 um2 | 112.0 x 112.5 um, 12,600 um2 | 865 x 144.5 um, 124,993 um2 | design plan "Outline", derived-outline |
| channels between partitions at most 12 um | | | 3.996 um, all four | check-targets on the final top, 1c6b3e7 |
| static IR drop per rail (share 1.0% per partition, 1.5% top) | 0.17% | 0.17% | 0.91% (the whole engine's current through the top's grid) | signoff-all-levels, 1c6b3e7 |
| SLVT at most 32% of cells | 6.8% | 0.1% | 22.1% | check-targets, 1c6b3e7 |
| hold cells under 8% of cell area (base under 6%) | 1.15% | 3.73% | 2.20% | check-targets, 1c6b3e7 |
| routing layers M1-M6, top M1-M7 | M1-M6, 0 violations | M1-M6, 0 violations | M1-M7, 0 violations | derived-outline, 1c6b3e7 |
| scan: eight core chains and one fabric chain, shift simulated | 8 segments of 896-897 flops pass | 8 segments of 776-777 pass | 9 chains pass (5,618 to 5,623 core flops, 1,319 fabric) | make check-scan CHECK_STAGE=final, 1c6b3e7 |
| no control output unknown after reset (four-state) | | | RTL and final netlist pass | make check-reset CHECK_STAGE=final, 1c6b3e7 |
| line and branch coverage at least 90% | 98.0% / 98.3% | 99.4% / 99.0% | 98.8% / 98.7% (the whole engine) | signoff-all-levels, 1c6b3e7 |
| planned cells: bank 25,000, overflow 18,000, top 11,000 (limits 50,000, 36,000, 22,000) | 34,863 | 14,033 | 22,197 own (1% over the limit of 22,000; sign-off allows 33,000) | signoff-all-levels size check, 1c6b3e7 |
| ECO: hold 10 ps, data transition 120 ps | not started | not started | not started | |

Run names are records in `runs/` (`runs/2026-12-23-NAME.rst`), and
`runs/runs.csv` is the table of all runs. `runs/signoff/` holds an excerpt
of each level's last sign-off report, written by
`scripts/signoff_excerpt.py`, and `runs/signoff.csv` the figures that
sign-off recorded.

## Status

The specification (`doc/interface.rst`, `doc/plan.rst`, `doc/partitions.rst`),
the review table (`doc/design_review.rst`), the two Murphi protocol models,
the RTL at `PUB_DEPTH` 4, the reference model and the twelve-run testbench
are in place, and every testbench run passes in both simulators. The RTL is
frozen at commit f349173 (design plan, "RTL freeze"), and the outline is
derived from the routed cell areas (design plan, "Outline"). Every level is
routed to GDS on that outline and has a full sign-off report in both modes at
every corner (`runs/signoff/`). The project's own checks pass on the final
layouts: targets (`make check-targets`), flat timing, scan shift through
every chain and the four-state reset check.

Open, each with its figure in `signoff/pending` or above:

- Mutants: the top catches 25 of 30 and the overflow store 25 of 30,
  against 85%. The reasons for each survivor are in `signoff/pending`. The
  overflow's remaining survivors show only on its partition ports or with
  more than 8 beats in a spill queue, which the bench of the whole engine
  does not reach. A bench of the partition alone could reach them, but
  sign-off does not count such a bench at a release.
- The top's own logic has 22,197 cells by sign-off's count, 1% over the
  22,000 that the architecture gives as its limit (twice its planned 11,000
  cells). Sign-off's size check passes, since it allows 1.5 times the
  locked figure.
- The spine's stage registers sit behind clock gates, which the tree builder
  clocks 100 to 130 ps after the partitions' own registers. The top's hold
  at FF is +3.8 ps at sign-off and +5.4 ps flat, and its timing on global
  routes moved by up to 50 ps between runs that differed in a few cells
  (runs/2026-12-23-derived-outline.rst).
- Flat timing passes on every register path across the partition
  boundaries. Paths from and to the top's ports are reported there but not
  judged (port hold -29.1 ps at FF), because their budgets count from the
  mean clock arrival, which sign-off takes over the top's own registers and
  which the partitions' registers move about 90 ps later when timed flat.
- The ECO for the second stepping and the hand-off have not been started.

Paths through the SRAMs rest on the macro's typical-only timing view, and
the SRAM power is the specification's 5 mW per macro, so those figures are
estimates. The top is signed off with the partitions' abstracts and timing
views; `make check-flat-timing CHECK_STAGE=final` times it flat with every
partition placement.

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
| `make synth LEVEL=bank` | synthesis of one level (`bank`, `overflow`, `top`) |
| `make place-bank` | floorplan, power grid, scan swap, placement and chain stitching |
| `make final-bank` | clock tree, routing, fill and the final database |
| `make gds-bank` | GDS of a level from its final database |
| `make views-bank` | abstract and one timing view per corner, each in a session of its own |
| `make bench` | every testbench run in the two-state simulator |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make checks CHECK_STAGE=final` | the project's own checks: targets, flat timing, scan shift, four-state reset |
| `make signoff-bank SIGNOFF_FLAGS=--record` | the whole sign-off of one level, recording its figures |
| `make pictures` | the layout pictures in `doc/images` |

The project needs the `signoff` command installed on the machine, the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout for the GDS
and pictures, and the synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions. All
commands that name a tool live in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/` | the self-checking top-level testbench and the simulation models of the SRAM and clock gates |
| `model/` | the reference model of the line codec (`l2p_model.py`) and the Murphi protocol models |
| `doc/` | the plan, the interface specification, the partition links and the design review |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and final stages per level |
| `scripts/` | the project's own checks and helpers of the Makefile |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off excerpts |
| `tests/cases/` | inputs the project writes itself, including the cases each own check was seen to fail on |
| `tools/` | everything that names a tool, with versions |
