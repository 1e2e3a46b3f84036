Integration notes
=================

The map engine is delivered as one hard block, ``l2p_engine``, for the strip
between the FTL processor cluster (north) and the DRAM controller (south).
Inside it the bank partition is placed four times and the overflow partition
once, but chip integration sees a single block with one abstract, one
timing view per corner, one GDS and one netlist. This page lists what the
chip needs to know to place, connect, time and power it. The port behaviour
is in the interface specification.

Outline and pins
----------------

The outline is 865 x 144.5 um (124,993 um2), derived at RTL freeze from the
measured cell area, and the block's LEF is the reference.
Pins sit on two edges only:

=========================================  ========================  ===========
pins                                       edge                      layers
=========================================  ========================  ===========
request, response, clocks, resets, scan    west                      M4 and M6
(128 pins)
fill and evict (288 pins)                  south, under the hub      M5 and M7
=========================================  ========================  ===========

The fill and evict pins are packed at about 0.2 um a pin under the 56 um hub,
because the block's south spine has no tracks to carry them further east.
The DRAM controller's wires to them should leave the edge straight south.

Clocks and resets
-----------------

``core_clk`` (1.067 GHz) and ``fab_clk`` (800 MHz) are asynchronous, and the
block needs no phase relation between them. Both enter on the west edge.
``core_clk`` runs as a trunk east along the strip inside the block, so its
insertion delay to the east end is part of the block's own timing view.

``core_rst_n`` and ``fab_rst_n`` may be asserted at any time with no timing
relation to either clock. Each must stay low for at least 20 ns. Either
reset can be applied alone, and the block keeps its ports closed (req_ready
and fill_ready low) until the logic behind them has finished its reset and
line initialization, which takes at most 1,100 core cycles after a core
reset.

Timing budgets
--------------

The block's port budgets count from the mean clock arrival at its port
registers:

============================  ========  ========  ===============
ports                         input     output    clock
============================  ========  ========  ===============
req_*, resp_*                 560 ps    500 ps    fab_clk
fill_*, evict_ready           375 ps              core_clk
evict_*, fill_ready                     420 ps    core_clk
scan_* (scan shift mode)      4 ns      4 ns      either, 100 MHz
============================  ========  ========  ===============

The budgets assume a BUFx4_ASAP7_75t_R driver on each input and a 10 fF
load on each output. The resets are bounded only by a 900 ps maximum delay
to their first synchronizer stage, with no hold check.

Scan
----

There are nine chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are
on ``core_clk`` and chain 8 on ``fab_clk``. In shift mode both clocks run at
100 MHz from the tester and ``scan_en`` is high. Every scan flop is ASAP7's
SDFH, which has only an inverted output, so a chain can invert. The chain
lengths and inversions of the delivered netlist are printed by the project's
scan shift check.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS) over the whole
strip. The specification allows a static drop of 2.5% per rail, of which
1.5% is the block's top level and 1.0% each partition's, with 5 mW counted
for each of the 20 SRAMs. The chip grid should feed the M7 straps from M8
and above at a pitch that keeps its own share outside this budget.

Views
-----

The hand-off views are the GDS with the partitions merged, the abstract
LEF, a Liberty view for each of the slow, typical and fast corners (each
written in a session of its own, from constraints without driving cells),
the final netlist, the SPEF of each level and the SDC of each mode. For the
partitions ``make views-bank`` and ``make views-overflow`` build the LEF and
Liberty views from the routed databases, and ``make gds-bank`` and
``make gds-overflow`` their GDS. The top level does not route yet, so its
own views are not built. Timing figures that rest on the SRAM's typical-only
Liberty model are estimates.
