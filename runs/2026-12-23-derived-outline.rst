Layout on the derived outline
=============================

The partitions and the top were taken from their netlists to GDS on the
outline derived in the design plan ("Outline"): the bank at 168.9 x 112.5
um, the overflow store at 112.0 x 112.5 um and the strip at 865 x 144.5 um.
All runs used 8 threads. The partitions ran in the flow at ca276e9 and again,
with equal results, at f349173. The top's trial runs were made in a scratch
copy of the flow from the same netlists, and the adopted one was then run in
the flow.

Partitions
----------

The first run of each partition left the four SRAM clock pins at 84.5 ps,
over the 80 ps clock limit. Each pin has a buffer of its own beside it, a
BUFx4 like the leaves that feed it, and a BUFx8 cured it. The kit's delay
cells were also taken out of every repair but hold repair, because they had
stood in long top-level wires as slew buffers at about 70 ps a stage.

==========================  ==================  ==================
figure (flow reports)       bank                overflow store
==========================  ==================  ==================
utilization                 47.5% (target 48%)  52.1% (target 52%)
setup WNS SS                +30.8 ps            +114.5 ps
hold WNS SS / FF            +19.9 / +9.9 ps     +24.5 / +10.8 ps
hold cells                  1.14% of area       3.68% of area
router violations           0                   0
==========================  ==================  ==================

On the 141 x 97 um outline the bank had 79.9% at +38 ps and the overflow
store 66.8% at +137 ps (runs/2026-12-23-partition-grid.rst).

Top
---

The first global route of the derived outline failed the stage's gate of
-2% of the period (-18.7 ps) on the reset into bank 0::

    Startpoint: u_spine.west_rst_n$_DFF_P_
    Endpoint: g_bank[0].u_bank (rising edge-triggered flip-flop clocked by core_clk)
      -441.6 1067.0   library setup time
                             -29.4   slack (VIOLATED)

One register drove the core_rst_n pins of bank 0 and bank 1, 173 um apart,
and was placed between them, while the partition's constraints give the
wire from a register beside its pin about 150 ps. The spine now has one
reset register for each partition pin (789447a). The same run routed the
trunk's long nets on M2 and M3 at up to 165 ps of transition, so the top's
clock nets route on M4 to M7.

The run at ca276e9 then routed with no violation and +55.7 ps of setup after
extraction, but left seven clock pins between 80 and 106 ps. The trials that
followed each changed one cause:

====  ==========================================  ===============  ================  ==========
run   change                                      setup on global  after extraction  clock pins
                                                  routes, ps       setup / hold FF   over 80 ps
====  ==========================================  ===============  ================  ==========
A     flow at ca276e9                             -11.2            +55.7 / +7.5      7 (106 ps)
B     gates with a tree upsized to ICGx3, early   not run          not run           136 ps at a
      reset clock buffer moved to its feed                                           register
C     B, buffer back at the register and its      +5.0             +56.6 / +6.3      2 (104.5)
      feed's driver a BUFx12f
D     C, chain heads held, slew repair after      -726.7 (scan_en  not run
      hold                                        tree)
E     C, chain heads held                         +18.8            +36.7 / +4.8      2 (96.5)
F     E without early reset clocks                -19.1            not run
G     E, early clock only from within 40 um       -30.2            not run
H     G and an evened-out tree                    -42.8            not run
I     G, wide late nets on global routes          +21.9            +22.6 / +7.6      1 (95.1)
J     I, non-default rules on every tree level    +21.9            +22.6 / +7.6      1 (95.1)
K     I, at most 40 um between tree cells         +9.0             +21.6 / +5.4      0
====  ==========================================  ===============  ================  ==========

* The seven pins of run A had three causes. An ICGx1 drove the BUFx16f at
  the root of its gated tree at 97 ps. One flop of an outbox entry sat in the
  north spine, 116 um from the rest of its gated tree: it was the first of
  chain 0, and the incremental placement after stitching pulled it toward
  the overflow store's scan_out pin. And the early clock of a partition's
  reset register was fed from the trunk across the strip.
* In run D a second slew repair after hold repair, meant for hold cells at
  the start of long wires (244 ps in run C), inserted 2,991 buffers for 11
  violations and stretched the scan_en tree to 1.59 ns. It was dropped.
* Without early clocks (run F) the reset register of bank 2 launched 468 ps
  after the bank's clock pin on global routes, 244 ps more than the bank's
  insertion delay, and missed by 19.1 ps. With the feed held within 40 um,
  the registers gain 28 to 118 ps.
* Runs G and H missed on the chain segment from stage B to stage A
  (-30.2 ps): the stage's registers east of bank 2 are clocked 121 ps after
  those of stage A, and hold repair had sized the segment's repeaters down
  to delay cells. Evening out the tree did not help. Wider wires for long
  late nets (run I) gave +21.9 ps.
* The last pin over 80 ps in run I was a tree branch in the channel between
  bank 1 and bank 2 that fed the north and the south spine, 60 um away each.
  The tree builder's limit of 40 um between cells (run K) removed it.

Run K was adopted. Its global route has 569 gcell edges over the capacity
less the 25% adjustment, each with free tracks.

The top's first sign-off then failed electrical on ``port_buffers``
(``2 ports meet logic with no buffer or pad between: core_rst_n,
fab_rst_n``). Two more runs followed:

====  ==========================================  ===============  ================  ==========
run   change                                      setup on global  after extraction  clock pins
                                                  routes, ps       setup / hold FF   over 80 ps
====  ==========================================  ===============  ================  ==========
L     K, a buffer on each reset port ahead of     -51.9            not run
      the tree
M     L, each gate with a tree clocked earlier    -100.7           not run
      by its tree's delay
N     K, the two buffers put in on the routed     +9.0             +21.6 / +5.4      0
      design, every other cell held
====  ==========================================  ===============  ================  ==========

In run L the two buffers alone moved the whole top's timing on global
routes, and the chain from stage A to bank 2's inbound pins missed by
51.9 ps: stage A's registers, behind their clock gate, are clocked about
110 ps after the partition's own registers, because the tree builder
balances a gate's clock pin like a register's. Clocking the gated trees
earlier (run M) made it worse. Run N, which repeats run K up to detailed
routing and then adds the two buffers with every other cell held and only
their nets routed again, was adopted.

The lateness of the gated trees stays: the spine's stage registers are
clocked 100 to 130 ps after the partitions' registers, and the top's timing
on global routes moved by up to 50 ps between runs that differed in a few
cells.

Open
----

* The top's hold at FF is +5.4 ps in the flow, before flat timing.
* Sign-off figures of all three levels are in runs/signoff.csv and in the
  README, each with its run.
