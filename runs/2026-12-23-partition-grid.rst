Partition power grid, pins off the straps
=========================================

The vectorless estimate of the overflow partition's final database gave
1.01% of static drop on VDD and 1.36% on VSS, against the partition's share
of 1.0%. The worst cells were clock leaf buffers at the west end of the pin
channel between SRAM 0 and SRAM 1::

    VDD worst 7.09 mV (1.01%) at clkbuf_leaf_3__06750_ 18.3600 78.3000
    VSS worst 9.49 mV (1.36%) at clkbuf_leaf_3__06750_ 18.3600 78.5700

At the M5 pitch of 5.4 um the channel's rows (x = 17.72 to 23.72) had one
strap pair inside them, at x = 22.6. The pair at 17.2 lay in the SRAM halo,
where there are no rails to drop onto, so the channel's M1 and M2 rails were
fed from their east end only and ran 5 um to the buffers. Both partitions
now have:

* M5 straps at a pitch of 3.6 um. The offset (0.944 um in the overflow
  partition, 0.152 um in the bank) keeps every pair clear of the SRAM pin
  edges and of the channel row ends and puts two pairs inside each channel.
  The M4 to M5 vias onto the SRAM supply pins rise with the strap count
  (12,599 against 8,505 in the bank).
* pdngen -feed_rail_ends, which gives a rail that runs on past its last
  strap a short strap of its own.

M6 is unchanged, so the power pins, and the top's vias onto them, stay
where they were. Nothing lies above M6.

We tried the pitch on the routed databases first, with the grid rebuilt in
place, then reran the overflow partition from synthesis to GDS and the bank
from its netlist to GDS in a scratch folder. The bank in build/bank was then
rebuilt by its own run on the same netlist, with the same figures.

How the drop was measured
-------------------------

Each figure is analyze_power_grid on the final database at the typical
corner (TT libraries, 0.7 V), with the extracted SPEF, the flow's activity
assumption of 0.1 on every net (clocks at their own rate), 5 mW set on each
SRAM with set_pdnsim_inst_power, and the grid fed over its M6 pins. This is
an estimate only: the SRAM model is typical-only and the activity is
guessed. Sign-off measures the drop on the workload's activity later.

=========================  ==========  ==========  ==========  ==========
Level                      VDD before  VSS before  VDD after   VSS after
=========================  ==========  ==========  ==========  ==========
overflow (39.6 mW)         1.01%       1.36%       0.47%       0.51%
bank (42 to 44 mW)         0.71%       0.75%       0.40%       0.37%
=========================  ==========  ==========  ==========  ==========

The worst cells now sit under the datapath column's clock root buffers,
not in the channels (overflow VSS 3.56 mV at x = 56.9, y = 44.6).

Pins off the straps
-------------------

The floorplans now build the grid before the pins and give place_pins an
exclusion for every M5 strap column, 0.13 um wider on each side (0.1 um of
clearance and half a pin). The first try used 0.1 um, which left pins whose
centre was clear but whose edge was not, and the second counted only straps
that reach the die edge, while the route stage's check also counts the
short rail-end straps:

=================================  ==========  =============================
Floorplan                          pins moved  route stage
=================================  ==========  =============================
pins before the grid (earlier)     37          routed, 0 violations
exclusion 0.1 um, edge straps      many        stopped: no free track for
                                               in_data[96]
exclusion 0.13 um, edge straps     9           routed, 0 violations
exclusion 0.13 um, all straps      0           routed, 0 violations
=================================  ==========  =============================

The scan_en hold exception moved from the stage procedures into
constraints/layout_scan.sdc, with its reason, and is now read at every
layout stage.

Overflow partition rerun
------------------------

The overflow partition was resynthesized from the committed RTL (its
netlist predated the RTL), so part of the change below is the netlist's.

==============================  ==================  ==================
Figure                          previous final      this run
==============================  ==================  ==================
setup WNS SS / FF, ns           0.120 / 0.241       0.137 / 0.249
hold WNS SS / FF, ns            0.019 / 0.008       0.029 / 0.012
hold cells                      3.6%                3.53% (2,016)
GR overflow after repair        0                   0 (13 edges rerouted)
router violations               0                   0
cell area, um2                  3,539               3,609
utilization                     66.7%               66.8%
==============================  ==================  ==================

The bank (scratch run, its 01:29 netlist) reached setup 0.038 ns at SS,
hold 0.027 / 0.012 ns at SS / FF, hold cells 1.37%, router violations 0,
6,397 um2 of cells (79.9%). No sign-off was run on either partition, so
KLayout DRC, LVS and sign-off's own IR on the workload are unchecked.
