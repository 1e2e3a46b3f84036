# Filefish-L2P map engine

Filefish-L2P is the compressed logical-to-physical map engine of an
enterprise SSD controller, built in ASAP7. It holds 4,096 slots of 128-bit
compressed lines, each mapping eight 4 KB pages as a base address plus packed
deltas, and answers lookups and updates at one request per fabric cycle
(800 M/s). Lines that no longer compress spill to an overflow store of 512
plain 256-bit blocks. The core runs at 1.067 GHz and the fabric ports at
800 MHz. The block is a 6:1 strip with two hardened partitions: the bank,
placed four times, and the overflow store, with 20 SRAM macros in all.

![Top level after its clock tree (commit ec8dfbf+): hub at the west end, the four banks and the overflow store as blocks between the north and south spines, with the M7 supply straps](doc/images/l2p_engine.png)

The picture is drawn by `scripts/layout_picture.py` from the top's clock-stage DEF.

The design is **not signed off**. The table gives the state of each target
of the specification, with the run and commit each figure comes from.
Figures of a commit marked `+` came from a work tree with uncommitted changes
in files that the run read.

| target (specification) | bank | overflow | top | run, commit |
|---|---|---|---|---|
| sign-off verdict | **SIGNOFF PASS** | SIGNOFF FAIL on mutants alone (24 of 30 caught, 85% needed); 26 checks pass | not run: top not routed | bank-signoff, 1fdeb88; overflow-signoff, 1fdeb88 |
| core clock 1.067 GHz at SS, setup | +47 ps | +141 ps | +35 ps at the clock stage, placement parasitics (estimate) | bank-signoff; overflow-signoff, 1fdeb88; top-route, ec8dfbf+ |
| fabric clock 800 MHz, setup | | | met at the clock stage (estimate) | top-route, ec8dfbf+ |
| hold at SS and FF, 5 ps uncertainty | +11 ps (FF) | +11 ps (FF) | +4 ps (FF) at the clock stage (estimate) | as above |
| data transition 160 ps, clock 80 ps | pass | pass | 218 clock pins over 80 ps (worst 107 ps), one output at 214 ps | as above |
| request rate at least 800 M/s | 800.0 M/s (workload run) | | | bank-signoff bench |
| resident lookup at most 24 core cycles | 22 (workload run) | | | bank-signoff bench |
| utilization: bank 48%, overflow 52% | 79.9% (missed) | 66.8% (missed) | | check-targets on the final layouts, 1fdeb88 |
| channels between partitions at most 12 um | | | 3.96 to 4.06 um | check-targets on the placed top |
| static IR drop per rail (share 1.0% per partition, 1.5% top) | 0.31% | 0.21% | not measured | bank-signoff; overflow-signoff, 1fdeb88 |
| SLVT at most 32% of cells | 8.7% | 0.1% | 4.0% (placed) | check-targets |
| hold cells under 8% of cell area (base under 6%) | 1.65% | 3.57% | 1.54% (clock stage) | check-targets; top-route |
| routing layers M1-M6, top M1-M7 | M1-M6, 0 violations | M1-M6, 0 violations | global route fails (overflow) | partition-grid, top-route |
| planned cells: bank 25,000, overflow 18,000, top 11,000 | 34,872 | 14,042 | 21,705 | bank-synth-depth, bank-signoff |
| ECO: hold 10 ps, data transition 120 ps | not started | not started | not started | |

Run names are records in `runs/` (`runs/2026-12-23-NAME.rst`), and
`runs/runs.csv` is the table of all runs.

## Status

The specification (`doc/interface.rst`, `doc/plan.rst`, `doc/partitions.rst`),
the review table (`doc/design_review.rst`), the two Murphi protocol models,
the full RTL at `PUB_DEPTH` 4, the reference model and the twelve-run
testbench are in place, and every testbench run passes in both simulators.
All three levels are synthesized and placed at the specification's clocks.
The bank partition signs off in full. The overflow partition is routed to
GDS. The top level is placed and has its clock tree, but does not route yet.

Open, each with its figure in `signoff/pending` or above:

- The top does not route: its own logic is about twice the planned 11,000
  cells, overflows the 31 um hub, and about 3,950 nets cross the hub's east
  edge where the spines have 1,764 tracks. The outline, derived from the
  measured areas, is the next step, and it also has to take up the bank's
  and the overflow's utilization (79.9% and 66.8% against 48% and 52%).
- The RTL is not frozen yet, because the outline derivation may call for
  changes.
- Mutants: the top's draw catches 25 of 30 and the overflow's 24 of 30,
  against 85%. Two of the top's survivors are equivalent and three change
  only timing that no rule limits; the overflow's survivors need tests that
  reach its spill queues' credit counts and the allocator's release.
- Flat timing across the hierarchy, the scan shift simulation and the
  top-level IR drop need the routed top; on the placed databases the scan
  and four-state reset checks pass.
- The ECO for the second stepping and the hand-off views of the top have
  not been started.

Paths through the SRAMs rest on the macro's typical-only timing view, and
the SRAM power is the specification's 5 mW per macro, so those figures are
estimates.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make -k ci

It runs the sign-off command's lock, design and bench checks on the top,
synthesizes and places the bank partition, proves the placed bank netlist
equal to its RTL, runs early sign-off on every level, and holds the placed
bank to the floorplan and scan targets (`scripts/check_floorplan.py`).
Other targets:

| target | what it does |
|---|---|
| `make synth LEVEL=bank` | synthesis of one level (`bank`, `overflow`, `top`) |
| `make place-bank` | floorplan, power grid, scan swap, placement and chain stitching |
| `make final-bank` | clock tree, routing, fill, final database and GDS |
| `make views-bank` | abstract and one timing view per corner for the top |
| `make bench` | every testbench run in the two-state simulator |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make checks` | the project's own checks: targets, flat timing, scan shift, four-state reset |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off runs |

The project needs the `signoff` command installed on the machine, the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout for the GDS
and pictures, and the synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions. All
commands that name a tool live in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels, one module per file |
| `tb/` | the self-checking top-level testbench and the simulation models of the SRAM and clock gate |
| `model/` | the reference model of the line codec (`l2p_model.py`) and the Murphi protocol models |
| `doc/` | the plan, the interface specification, the partition links and the design review |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and final stages per level |
| `scripts/` | the project's own checks and helpers of the Makefile |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project writes itself, including the cases each own check was seen to fail on |
| `tools/` | everything that names a tool, with versions |
