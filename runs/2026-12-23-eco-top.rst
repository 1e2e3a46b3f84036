Top ECO for the second stepping
===============================

The top's ECO ran on the routed base database with the new clock tree
(built by make at 1caa82d, final stage of 08:30), and read the timing
views of the ECO'd bank and overflow store. That base holds 42,215 standard
cells without taps and fill, 1,195 fewer than the 43,410 that the sign-off
at 1c6b3e7 counted, since the new tree is smaller. Its caps are therefore
1,688 cells added and 844 moved. The sign-off configuration states them as
shares of its own count of the base (placed_cells - cells_added +
cells_removed), so that they follow a rebuilt base.

No pin of the base was over 120 ps, but hold missed at 10 ps of
uncertainty: 51 ends at FF (-4.2 ps, TNS -53.3 ps) and one at SS (-1.5 ps).
Hold was repaired to 4 ps at both corners, and added 1,153 delay cells. In
the first run three pins then came out of routing at 225 ps, on one net
where a new delay cell at the driver (``hold28807``) drove a long wire to
``hold14946`` and ``rebuffer17``. The stage now counts transition misses
after hold repair and, where there are any, repairs transitions and hold
once more. Here that sized the one delay cell up and added 112 delay cells
behind it. Setup lost 0.4 ps.

==============================  =================  =================
figure (flow, 10 ps)            base               ECO
==============================  =================  =================
hold SS, WNS / TNS / failing    -1.5 / -1.5 / 1    +23.0 / 0 / 0
hold FF, WNS / TNS / failing    -4.2 / -53.3 / 51  +4.7 / 0 / 0
setup SS, WNS                   +45.5 ps           +45.1 ps
pins over 120 ps                0                  0 (3 in the first run)
hold cells                      1,060, 1.07%       2,325, 2.03%
cells added / resized / moved                      1,266 / 11 / 1
==============================  =================  =================

The stage repeats exactly (md5 ``982047aa...`` twice), and 2,220 nets were
routed again with no violations. Sign-off passed sdc, constrained,
exceptions, frozen, placement, slack and electrical::

    cells_added_pct pass 2.9989 (at most 4)
    cells_moved_pct pass 0.0023688 (at most 2)
    hold/func/FF pass 0.003516 ns (at least 0), fill_data[105] to u_hub.u_fill_beats.g_entry[1].word[105]$_DFF_P_/D
    setup/func/SS pass 0.046393 ns (at least 0), u_overflow/in_credit[2] to u_spine.g_outbox[2].u_outbox.spill_pool[2]$_DFF_P_/D

Its hold slack is +22.7, +11.6 and +3.5 ps at SS, TT and FF, and setup
+46.4 ps at SS. The ECO netlist is equivalent to the frozen RTL, with the
partitions as black boxes. The targets script reads 22.3% SLVT and 2.22%
hold cells, of 8%.

Flat timing of the ECO netlists and SPEFs with the ECO constraints (``make
check-flat-timing CHECK_STAGE=eco``, into a scratch folder, with the port
references of the run above) passed at both corners and in both modes:

==========================  ============  ============
flat, func, 10 ps           SS            FF
==========================  ============  ============
registers, setup WNS        +30.8 ps      +413.7 ps
registers, hold WNS         +23.0 ps      +4.7 ps
ports, hold WNS             +12.7 ps      +6.2 ps
==========================  ============  ============

The worst register hold at FF lies between two outboxes of the spine, so
every path inside the four banks and the overflow store keeps more.

Not run or open
---------------

* The goals run errored on the bench figures, which only the bench measures.
* No whole sign-off run has judged the ECO database yet, so IR drop, the
  deck checks and sign-off's own equiv and rtl checks are still open.
* A rebuilt top base needs ``make eco-top`` again, and the figures here then
  change.
