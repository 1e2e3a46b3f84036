Top level, clock tree and first global route
============================================

The top was placed again on the routed partitions' views (bank views from
the bank's final stage of 01:42, overflow views from the run in the
partition grid record), its tree was built, and global routing failed with
overflow far beyond what the router can clear. Detailed routing was not
started, so there is no routed top, no final database or GDS, and no flat
timing of the routed hierarchy yet.

Clock tree
----------

The tree builder took the partitions' clock pins as sinks with the insertion
delay of their views (max_clock_tree_path, 229 ps for the bank and 217 ps
for the overflow partition at SS) and balanced the top's registers against
them. It needs a deep tree to do so across the strip (17 levels, 1,331
buffers, 44 mm of clock wire), so the top's registers sit at about 720 ps:

==================  =============  ===========  ==============  ========
Partition           clock pin, ps  + insertion  top launch, ps  offset
==================  =============  ===========  ==============  ========
bank 0              450.8          679.7        724.7           -45.0
bank 1              473.6          702.5        725.1           -22.6
bank 2              478.6          707.5        722.6           -15.1
bank 3              492.1          721.0        721.9           -0.8
overflow            503.3          720.4        723.5           -3.1
==================  =============  ===========  ==============  ========

The top launch figure is the mean clock arrival of the top registers that
drive the partition's inputs, and the offset is how much earlier the
partition's registers are clocked. The tree builder gives its own skew as
40.6 ps (core_clk) and 54.9 ps (fab_clk), plus its allowance for routing,
and 151.7 ps over all registers with the derates.

The first tree left one path at -48.8 ps: the spine's reset register
west_rst_n sat at x = 322 and reached bank 0's core_rst_n through 233 ps of
buffers, where the bank's constraints allow the wire about 150 ps::

    u_spine.west_rst_n$_DFF_P_/CLK 704.8, g_bank[0].u_bank/core_rst_n 938.2
    library setup time -441.5, slack -48.8 (VIOLATED)

The placement now puts each register that drives partition core_rst_n pins
between those pins and holds it there (placed only, repair pulled it back to
x = 203 and the path fell to -118.6 ps), and the clock stage feeds these
three registers from a net about 100 ps higher in the tree.

==============================  ============  ============  ============
Figure (placement estimates)    first tree    registers     registers
                                              placed        placed, held,
                                                            early clock
==============================  ============  ============  ============
setup WNS SS, ps                -48.8         -118.6        +34.8
hold WNS SS / FF, ps            +17.9 / +4.0  +18.8 / +3.4  +12.7 / +3.7
hold cells                      1.98%         1.34%         1.54% (1,662)
==============================  ============  ============  ============

Two limits are still missed after the clock stage's repair. 218 clock pins
are over the 80 ps clock transition limit (worst 106.8 ps, at the response
FIFO's gated entries), and the output port resp_tag[0] has a 214 ps edge
against 160 ps. scan_en has a tree of 872 buffers on 17 levels (largest
fanout 40, slowest SE edge 97.8 ps).

Global route
------------

With an adjustment of 0.25 on M2 to M7 the first routes overflowed by
549,354 tracks, and after 50 rounds 365,633 remained, with 26% of the die
over capacity::

    [INFO GRT-9011] Tightest area (35.3, 106.0) (37.6, 108.3) um: 3527% of what detailed routing can fill; 26.4% of the die is above 100%.
    [WARNING GRT-1285] 5239 nets must cross the edge of the area from (35.3, 0.0) to (320.3, 121.0) um,
      but at these settings the router counts 1764 tracks across it, so the route can't finish.

The partitions' abstracts close M1 to M6 over their whole area and M7 is
vertical, so a net that runs east and west can cross a partition column only
in the two 12 um spines, on M2, M4 and M6. At the hub's east edge that is
1,764 tracks after the adjustment, and 3,950 nets of the clock stage's
netlist cross there. Of those, about 1,650 join registers of the hub units or ports,
and 2,295 join only gates and buffers that synthesis left without a unit
name, so the hub region (which holds the named registers only) does not
keep them. Adding to the hub the 105 unnamed gates whose nets touch hub
cells alone changed nothing (5,098 nets against 1,771 tracks), and that
change was taken out again.

The shortfall is a factor of two to three, which no router setting closes.
It needs a change of the floorplan or of the top's logic placement: more
horizontal tracks per spine (taller spines), the hub's and the merge's
logic held in the hub column by cone rather than by name, or the wide
beat-chain and response storage kept beside their partition instead of at
the west end. Until then the routed top, its flat timing and its picture
are open.
