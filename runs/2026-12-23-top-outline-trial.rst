Top outline from the measured areas
===================================

The top did not route on the planned 730 x 121 um strip. Its own logic
(7,105 um2 after the clock stage) did not fit the 31 um hub and spread east
along the spines, so that about 3,950 nets crossed the hub's east edge, where
the spines give 1,764 tracks. Global routing ended with 365,633 tracks of
overflow and 26% of the die over capacity. The partitions are also well over
their planned utilization. We derived a new outline from the measured areas,
as the design plan's "Floorplan" section asks, and tried it on the top at
placement and global route in a scratch folder. Nothing committed was
changed.

Derivation
----------

Utilization is cell area (taps included, fill and decap excluded) over core
area less the 5,618 um2 of the four SRAMs. A partition's core starts one row
above its south edge and ends on the last whole row (96.66 um in a 97 um
die).

* Bank. The routed bank has 6,397 um2 of cells, 79.9% of 141 x 96.66 -
  5,618 = 8,011 um2. At 48% it needs 6,397 / 0.48 = 13,327 um2 free, so
  18,945 um2 of core. That is 196 um wide at the plan's 97 um height. The
  plan's 167 um came from the synthesis area of 5,094 um2, before hold cells
  and repair.
* Overflow store. 3,609 um2 at 66.8%. At 52% it needs 3,609 / 0.52 = 6,940
  um2 free, so 12,558 um2 of core, 130 um wide at 97 um.
* Hub. Once the hub holds its units and the gates that side with them (see
  below), it holds about 4,030 um2 after the repair on global routes (3,750
  um2 after placement). The rest of the top's 7,300 um2 (the spine's 1,197
  um2, the clock and scan_en trees, repeaters) lies along the spines. At 50%,
  between the partitions' targets, the hub needs 4,030 / 0.5 = 8,060 um2 over
  the full strip height.
* Spines. With 12 um spines all the remaining overflow was in the south
  spine over banks 1 and 2 (40,218 of 42,543 tracks), where both 128-bit
  beat chains run past the outboxes. The north spine had none. The south
  spine is therefore 20 um and the north spine stays at 12 um.
* Channels stay at 4 um.

At the plan's 97 um partition height the strip is 8,060 / 128.7 = 63 um of
hub, 4 x 196 + 130 um of partitions and 21 um of channels and margin, 998 x
129 um, or 7.7:1. The specification's 6:1 can be held only with taller
partitions. With partition height h the strip is 6 (h + 32) wide, and the
partition widths 88,338 / (h - 0.34) plus the hub 8,060 / (h + 31.7) plus 21
um must fill it, which gives h = 112.5 um:

==============  ====================  =========  ========  ============
level           outline um            cells um2  free um2  utilization
==============  ====================  =========  ========  ============
bank            168.9 x 112.5         6,397      13,307    48.1%
overflow        112.0 x 112.5         3,609      6,932     52.1%
hub             56 x 144.5 (column)   4,008      8,074     49.6%
top             865 x 144.5 (5.99:1)  7,301
==============  ====================  =========  ========  ============

The SRAM row stays 84 um tall, so a partition gets 14.25 um of rows above and
below it instead of 6.5 um, and the bank's datapath column grows to 86 um.
From west to east the top holds the hub (0 to 56), bank 0 to bank 3 at x =
60.0, 232.9, 405.8 and 578.7, and the overflow store at 751.6. The south
spine spans y 0 to 20 and the north spine y 132.5 to 144.5.

What was run
------------

The top was taken from its netlist through floorplan, placement, clock tree
and global route with the repair on global routes, without detailed routing.
The stage scripts are copies of the flow's. The partitions were not rerun.
Their abstracts are the routed ones stretched to the new outline: the pins
stay over the datapath column (north pins move up with the edge), the M1 to
M6 obstruction covers the new outline, and the M6 power pins run over the
full width and continue at their pitch. The timing views are unchanged, so
the partitions' port timing and clock insertion are those of the present
layouts. This is good enough for a global-route study only. The runs are in
build/outline (trial_e for the derived outline, trial_f for the 97 um one).

The congestion map and the paths led to four changes, each kept for the next
run:

1. The hub region also holds u_hub and u_resp_merge, and every gate that
   synthesis left without a unit name takes the side (hub or spine) to which
   most of its nets lead, repeated until no gate changes. A response queue's
   read mux then stays with its storage, while an outbox's mux stays in the
   spine.
2. The region is removed after the global placement with the scan chains.
   It keeps every non-member cell out, so 561 clock leaf buffers of the
   hub's registers had landed just east of the hub, each with a net across
   its edge.
3. The south spine is 20 um (22 um gave no better route).
4. The search from a partition's core_rst_n pin back to its register must
   pass up to 64 buffers. The longer strip's reset nets carry more than the
   16 that the flow allows, and the placement stage stopped there.

Holding each outbox under its own bank was tried and dropped, because it
crowded the bank pins (overflow 143,285).

========================================  ==========  ===================
6:1 trial, 12 um spines unless noted      overflow    nets across / tracks
========================================  ==========  ===================
hub units, gates touching them alone      345,446     4,417 / 1,849 (bank 0)
gates reached through unnamed gates       107,139     2,536 / 965
border gates with as many hub nets        55,302      1,794 / 965
side vote, region removed before repair   42,543      839 / 795 (bank 1)
20 um south spine, 81 um hub              62          none reported
derived outline, 56 um hub                83          none reported
========================================  ==========  ===================

Results
-------

==================================  ====================  =======================
Figure                              plan outline          derived outline
==================================  ====================  =======================
outline, um                         730 x 121 (6.0:1)     865 x 144.5 (5.99:1)
placement setup WNS SS, ps          +33.0                 +48.0
clock stage setup / hold SS, ps     +34.8 / +12.7         +23.8 / +14.6
global route overflow, tracks       365,633 (failed)      83 (first route)
setup on global routes SS, ps       not reached           -19.8 (TNS -226.6)
hold on global routes SS / FF, ps   not reached           +7.5 / +3.0
hold cells after the clock stage    1.54%                 1.00%
==================================  ====================  =======================

The first global route of the derived outline::

    Total          6509450       1237977           19.02%             4 /  0 / 83

The 83 tracks are over the capacity less the 25% adjustment. No edge is
short of real tracks, no part of the die is over 100%, and the fullest gcell
(top of the south spine under the west end of bank 1) is at 104%. After the
repair on global routes the incremental route is 668 tracks over the
adjusted capacity on 665 edges, again with free tracks on each. The route stage's gate before
detailed routing is -2% of the period (-18.7 ps), which the derived outline
misses by 1.1 ps::

    corner slow setup WNS    -19.8 ps  TNS     -226.6 ps
    corner slow hold  WNS      7.5 ps  TNS        0.0 ps

The failing paths are the beat-chain segments on either side of the
mid-point stage, u_spine.west_mid_beat to u_hub.west_data and
u_spine.east_mid_beat to the overflow store's in_* pins. Each crosses two
partition widths in one cycle, about 400 um, and the wider partitions made
them longer. The stage's registers are clocked about 119 ps
after the hub's, but a fresh global route of the saved database (without the
repair's incremental routes) gives -86.6 ps, with the paths into the stage
from the east failing too (u_spine.west_mid_beat -86.6 ps,
u_spine.east_mid_beat +9.9 ps). Moving the stage's clock therefore cannot
close both sides, and placement already puts the westbound stage at x = 476
um, near the middle of the 780 um chain from the overflow store's pins to the
hub.

The 97 um partition outline with the 20 um south spine (998 x 129 um, 63 um
hub at 51.0%) also routed, with 101 tracks over the adjusted capacity, but
it placed at +21.4 ps and reached -45.4 ps at SS and -11.7 ps of hold at FF
on global routes (reset and beat-chain paths), so it is worse than the 6:1
outline on every count but the partition floorplans.

Open
----

* Detailed routing of the top, and its flat timing, were not run.
* The partitions were not rerun at 168.9 x 112.5 and 112 x 112.5 um. Their
  floorplans (SRAM row at y = 14.25 um, pins, taps, grid), routes, timing
  views, abstracts and static drop are unchecked at the new size.
* The beat-chain segments miss by 19.8 ps on global routes (86.6 ps on a
  fresh route). They need a second chain stage or shorter segments, which is
  a change of the RTL or of the partition sizes.
* The flow's limit of 16 buffers behind a core_rst_n pin must be raised in
  the committed procedures before the top can be placed on a longer strip.
