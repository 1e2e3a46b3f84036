Bank partition, first pass to GDS
=================================

The bank was taken through the clock, route and final stages from the
placement that was built at 23:55 from the bank RTL then in progress, before
the bank's RTL landed (commit 12662af) and PUB_DEPTH became 4. These runs
tried the flow on the larger partition and will be repeated on the settled
RTL. The layout is far over its plan: 6,896 um2 of cells in 8,011 um2 of free
core is 86% utilization, against the planned 48%.

The flow held up. Global routing left 1,632 gcell edges over the adjusted
capacity, all with free tracks, and 3% of the die above 100% (tightest spot
113%, beside SRAM 1's pins), and detailed routing still ended clean. 47 pins
moved off the M5 straps.

The first full sign-off of the bank found one layout fault. A clock leaf in
the crowded column read 60.9 ps at TT, over sign-off's 60 ps::

    fail slew/func/TT: 60.934 ps (at most 60), u_reencode.payload_s7[32]$_DFF_P_/CLK; 1 of 7761 pins over

The tree's slew aim went from 55 to 45 ps at the slow corner, in both
partitions. The tree then took 582 buffers, and the worst clock pin read 35.7 ps at TT.

============================  =====================  =====================
Figure                        slew aim 55 ps         slew aim 45 ps
============================  =====================  =====================
setup slack SS / TT / FF, ns  0.037 / 0.174 / 0.220    0.035 / 0.151 / 0.207
hold slack SS / TT / FF, ns   0.018 / 0.010 / 0.005    0.023 / 0.013 / 0.008
clock slew at TT, ps          60.9                   35.7
clock skew, ns                0.036                  0.019
port skew, ns                 0.012                  0.009
hold cells                    1,104, 1.05%           1,378, 1.29%
router violations / DRC       0 / 0                  0 / 0
============================  =====================  =====================

The second run was a partial sign-off (timing, layout, decks and logic). All
layout, timing and deck checks pass. The rtl check fails (2,939 of 7,177
registers differ) and structure fails on bank_id, which the old netlist
does not read, both because the netlist predates the bank's RTL. Power and
IR drop are not measured, since the workload fails on the RTL.
