Integration notes
=================

The map engine is delivered as one hard block, ``l2p_engine``, for the strip
between the FTL processor cluster (north) and the DRAM controller (south).
Inside it the bank partition is placed four times and the overflow partition
once, but chip integration sees a single routed block with one abstract, one
timing model per corner, one GDS and one netlist. The port behaviour is given
in the interface specification.

Revision 1.4
------------

Revision 1.4 mends faults of revision 1.3 in the bank and the top (design
review, "Revision 1.4"). For integration:

* Two fills of one slot with requests of the slot between them, and fills
  that reach a bank while its fill queue wraps, no longer hang the slot's
  requests or let a request pass a fill that it must follow. Nothing
  changes at the ports.
* A bank takes an update every two core cycles whatever their slots, so a
  stream of updates of one slot is accepted at 533 M/s like any stream of
  updates into one bank.
* ``req_ready`` falls for at most one fabric cycle for each answer after a
  wait, and only for an answer that found no free response cycle for 1,024
  counted core cycles: at the full rate, where requests that need the
  overflow store come more than about 1,000 requests apart. Such cycles
  come at least six fabric cycles apart (interface specification, "Answers
  after a wait").
* Bounds with ``resp_ready`` and ``evict_ready`` high: an answer after a
  wait is taken within 2,870 core cycles of its bank's answer during map
  traffic (72 more for each configuration packet), and a lookup parked
  behind an update of its slot within 2,898 core cycles of the update's
  answer, whatever the other banks are sent.
* ``scan_en`` is timed in scan_shift mode as an input with the scan ports'
  4 ns budget against the core clock, at every level and in both steppings,
  and the hand-off constraints carry it. This needs both clock ports driven
  in phase from one tester clock in shift (`Scan`_).
* Outline, pins, supply straps, clock ports and scan ports are release
  1.3's, as is the overflow store's database. The bank and the top were
  laid out again, and the ECO ran again on them.

Revision 1.3
------------

Revision 1.3 changes the top only, so that every answer after a wait (an
access of an overflowed slot, a spilling or refitting update, a parked
access, an evict) reaches the response port within a bound under any
traffic that the request port takes. ``req_ready`` can since then fall for
single fabric cycles, as revision 1.4 states above. The 28 cycles that
releases 1.0 to 1.2 gave for a lookup parked behind an update of its slot
hold only with the other banks idle; that is their erratum. Traffic that
sends more than two requests of one bank in ten fabric cycles can fill that
bank's park queue of 9 places before the hold takes effect. A request then
waits in the bank, holding up those behind it, and nothing is lost.

Revision 1.2
------------

Revision 1.1 mends release 1.0's miss of the resident-lookup bound (design
review, "Release 1.0" and "Revision 1.1"), and revision 1.2 cuts the bank's
park queue from twelve places to nine for the bank's utilization target.
For integration:

* The request port can stop on its own: ``req_ready`` falls while any bank
  has fewer than three of its nine park places free, within five fabric
  cycles of the shortage, and rises once the bank has caught up (interface
  specification, "Request port hold"). Nothing accepted is lost or
  reordered. The sustained workload never raises it and is taken at 800.0
  M/s. Traffic that needs the overflow store more often than the
  sustained-rate conditions allow is taken more slowly (551.9 M/s in the
  bench's overflow_mix run), and every resident lookup accepted is answered
  within 24 core cycles (23 at most in the bench).
* Outline, pins, supply straps, clocks and scan ports are release 1.0's. The
  bank partition has one pin more than in release 1.0, ``rq_hold``, inside
  the block, and its 438 other pins keep their places.
* Cells by sign-off's count: bank 35,981 (release 1.1: 38,593, release 1.0:
  34,863), overflow store 14,033 (unchanged; its final DEF is release
  1.0's), top 22,415 own cells (release 1.1 the same, release 1.0: 22,197).
* The second stepping's ECO ran again on the new base databases, with the
  counts below.

Outline and pins
----------------

The outline is 865 x 144.5 um (124,993 um2), derived at RTL freeze from the
measured cell area, and the block's LEF is the reference. The block has 416
signal pins, on two edges only:

==========================================  ===========================  ===========
pins                                        edge                         layers
==========================================  ===========================  ===========
request, response, clocks, resets and scan  west, y = 1.5 to 132.9 um    M4 and M6
(128 pins)
fill and evict (288 pins)                   south under the hub,         M5 and M7
                                            x = 0.7 to 55.6 um
==========================================  ===========================  ===========

The fill and evict pins are packed at about 0.2 um a pin under the 56 um hub,
because the block's south spine has no tracks to carry them further east.
The DRAM controller's wires to them should leave the edge straight south.

The abstract closes every layer from M1 to M7 over the whole outline, so the
chip routes over the block on M8 and M9 only.

Clocks
------

``core_clk`` (1.067 GHz, 0.937 ns) and ``fab_clk`` (800 MHz, 1.25 ns) are
asynchronous, and the block needs no phase relation between them. Both enter
on the west edge. ``core_clk`` runs as a trunk east along the strip inside
the block to the partitions and the spine registers, and ``fab_clk`` stays in
the hub. The clock trees are built and routed inside the block, so their
insertion delay is part of the block's timing model (its clock tree paths).
The chip's tree should treat each clock pin as a sink with the mean
insertion delay below, measured from the clock pin to the block's registers.

========  ========  =======  =======  =======
clock     stepping  SS       TT       FF
========  ========  =======  =======  =======
core_clk  base      670 ps   512 ps   423 ps
core_clk  ECO       670 ps   512 ps   423 ps
fab_clk   base      162 ps   118 ps   95 ps
fab_clk   ECO       162 ps   118 ps   95 ps
========  ========  =======  =======  =======

These are the mean clock arrivals at the block's port registers that the
top's sign-off reports, in both modes alike (run "revision-1.4-layout2";
the first layout of revision 1.4 had 755, 585 and 489 ps for core_clk and
155, 112 and 90 ps for fab_clk, release 1.3 752, 587 and 494 ps and 159,
116 and 92 ps). The clock tree is frozen for the ECO. The
core figure is 0.72 of a core period at SS: the trunk, built for M7 wires
from BUFx12f and BUFx16f buffers up to 100 um apart, spans the strip, and
each partition adds its own tree of about 220 ps (SS) behind its clock
pin. The trunk is balanced so that the spine's
stage registers and the partitions' port registers see one clock (design
plan, "Clock plan"). Sign-off reports a port skew of 22 ps at SS for the
core clock and 9 ps for the fabric clock in func mode. In scan_shift every
register that ``scan_en`` reaches counts as a port register, and the core
clock's spread there is 88 ps at SS.

Port budgets
------------

The block's port budgets count from the mean clock arrival at its own
registers, not from the clock pin. The constraints take as their reference
the register clock pin whose arrival is nearest that mean. A chip register
that launches into one of the block's inputs, or captures one of its
outputs, should therefore be clocked at the clock pin's arrival plus the
insertion delay above. The input budget then covers that register's
clock-to-output and the wire, and the output budget is what the outside path
may take before the next edge, setup included.

The reference is chosen by the sign-off command for each clock, mode and
corner, and the flat timing check reads the same choice from the top's
sign-off constraints. In the record run it was a register of the spine
for the 608 core-clock port constraints and a request FIFO register of the
hub for the 214 fabric-clock ones. The chip should therefore take the
table's insertion delay of the matching corner as the block's clock latency
on every port path, the same for both steppings, and may budget the func
port skew above as clock uncertainty on top of its own.

=======================================  ========  ========  ========
ports                                    clock     input     output
=======================================  ========  ========  ========
req_*, resp_*                            fab_clk   560 ps    500 ps
fill_*, evict_ready                      core_clk  375 ps
evict_*, fill_ready                      core_clk            420 ps
scan_in[0:7], scan_out[0:7] (func mode)  core_clk  375 ps    420 ps
scan_in[8], scan_out[8] (func mode)      fab_clk   560 ps    500 ps
scan_en (scan_shift mode)                core_clk  4 ns
every other port (scan_shift mode)       either    4 ns      4 ns
=======================================  ========  ========  ========

The budgets assume a BUFx4_ASAP7_75t_R driver on each input and a 10 fF
load on each output. In scan_shift mode both clocks run at 100 MHz from one
tester clock, in phase. The resets are bounded only by a 900 ps maximum delay to their first
synchronizer stage, with no hold check.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low. Each may be asserted at any
time, alone or with the other, with no timing relation to either clock, and
must stay low for at least 20 ns. The block keeps its ports closed
(``req_ready`` and ``fill_ready`` low) until the logic behind them has
finished its reset. After a core reset that includes writing every line
unmapped, and the ports open within 1,100 core cycles of the release. After
a fabric reset alone ``req_ready`` can stay low for up to 2 us, while the
requests already in the core complete.

Scan
----

There are nine chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are
on ``core_clk`` and chain 8 on ``fab_clk``. In shift mode ``scan_en`` is high
and both clocks run at 100 MHz, and in functional operation ``scan_en`` must
be low. Every scan flop is ASAP7's SDFH, which has only an inverted output,
so a chain can invert. The chain lengths and inversions of the delivered
netlist are printed by the project's scan shift check.

``scan_en`` drives the SE pin of every scan flop and the test enable of
every clock gate through a buffer tree in each level. The scan_shift
constraints of every level time it as an input with 4 ns against the core
clock, and the func constraints hold it at 0. At the top it reaches the
flops of both clocks. DFT must therefore drive both clock ports in phase
from one tester clock in shift, and take ``scan_en`` with the 4 ns budget
against that clock.

Power
-----

The block's supply pins are its vertical M7 straps, VDD and VSS, 0.544 um
wide at a 10.8 um pitch for each net and running the full height of the
strip. The abstract lists the nets' lower shapes too, but only the M7 straps
are meant for connection. The chip grid should feed them from M8 and above.

The specification allows a static drop of 2.5% per rail inside the block,
of which 1.5% is the top level's grid and 1.0% each partition's. The 20
SRAMs are counted at 5 mW each, 100 mW in all, and all of it passes through
the top's M7 straps. At sign-off the top's grid took 0.91% and each
partition's 0.17%, in both steppings. The chip's own drop down to the M7 straps is not part of
this budget and comes on top of it.

Views
-----

The partitions' abstracts and timing models serve only the top's own flow,
and ``make views-bank`` and ``make views-overflow`` write them from the
routed partitions. Each partition's abstract closes M1 to M6 over its
outline, so the top routes over the partitions on M7 alone. The top's stages
read the partitions' slow models for setup and their fast models for hold.

The chip reads the top's views alone. Its abstract gives the outline, the
pins and the M7 supply straps, and its Liberty models give the port timing
at each corner with the clock trees inside. The top's GDS holds the
partitions' layouts, so the chip's GDS merge needs only ``l2p_engine.gds``.
The SRAMs appear in it as the shapes that their LEF gives, because the kit
carries no layout for them.

Every timing model is written in a session of its own corner, from the
routed database and its extraction, with the func constraints less their
driving cells, which the model would otherwise count into every arc. The
top's models time the partitions through the partitions' models of the same
corner and stepping. The models leave out the clock-domain crossing bounds,
which lie inside the block, so a port path that met one would be timed
tighter, never looser. Timing figures that rest on the SRAM's typical-only
model are estimates.

Steppings
---------

Two steppings ship. The first is the base layout. The second is an ECO on
each level's routed base database for tighter constraints:

===========================  ========  ==========
constraint                   base      ECO
===========================  ========  ==========
hold uncertainty             5 ps      10 ps
data transition              160 ps    120 ps
clock transition             80 ps     80 ps
===========================  ========  ==========

The ECO adds or resizes data-path cells and adds no flops. Function,
floorplan, pins, macros, clock tree and scan chains are frozen, and the
result is proved equivalent to the frozen RTL. The chip therefore sees the
same outline, pins and supply straps in both steppings, and new timing
models, netlist, parasitics and GDS. The bank ECO is one database, so it must
time in all four bank placements.

Each level may add at most 4% and move at most 2% of the placed cells of its
routed base database. The counts below are those of the ECO stage's own
report on the delivered base databases of revision 1.4 (run
"revision-1.4-layout2"):

========  ============  ===========  =======  ==========
level     placed cells  added (cap)  resized  moved (cap)
========  ============  ===========  =======  ==========
bank      42,615        702 (1,704)  30       11 (852)
overflow  18,951        468 (758)    163      49 (379)
top       43,016        335 (1,720)  41       1 (860)
========  ============  ===========  =======  ==========

Every added cell is a hold buffer or a buffer that the transition repair
put on a net over its aim (the 120 ps data transition, less 10% in the
partitions and 20% at the top); no flop and no clock-tree cell is added or
resized. The sign-off configurations of the second stepping count the same figures
against the frozen base database.

Hand-off files
--------------

``make handoff-base`` builds the first stepping's views into
``build/handoff/base`` and ``make handoff-eco`` the second's into
``build/handoff/eco``. ``make handoff`` builds both. Each folder holds:

===========  ===========================================================
folder       content
===========  ===========================================================
gds/         the streamed GDS of each level (the top's holds the
             partitions)
lef/         the abstracts of the partitions and of the top
lib/         a Liberty model per level and corner (slow, typical, fast)
netlist/     the final netlist of each level
spef/        the parasitics per level and corner
sdc/         the constraints per level and mode (func, scan_shift), and
             each partition's input drivers
===========  ===========================================================

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction under each corner's name. The SDC files stand alone,
with the project's sourced files written in, and they still source the
sign-off tool's ``sdc.tcl`` for the budgets' reference pin. A README in
each folder says this, and ``MANIFEST.txt`` lists every file with its size,
SHA-256 and source.

The partitions' views are copies of those that the flow wrote for the
stepping, and the top's abstract and models are written from its final
database by ``flow/handoff.tcl``. Before the manifest is written, each
level's abstract is checked against the DEF of its database for die size,
pin names and pin directions. ``make handoff-eco`` depends on the ECO
databases, views and constraints, so it runs the ECO steps that are out of
date and fails where a file is missing and has no rule. A rerun with
unchanged inputs changes nothing. On the base the whole hand-off takes
about 20 seconds once the databases are built.

The layout stages' stamps hold the thread count, so ``THREADS`` should keep
its default on these command lines, or the base would be laid out again. The
top's models take ``HANDOFF_THREADS`` instead (for example
``make handoff-base HANDOFF_THREADS=4``).
