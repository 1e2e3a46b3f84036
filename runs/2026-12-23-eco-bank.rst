Bank ECO for the second stepping
================================

The second stepping times the bank with 10 ps of hold uncertainty (5 ps in
the base) and a 120 ps limit on data-net transitions (160 ps in the base).
The ECO stage (``make eco-bank``) reads the routed base database that the
sign-off at 1c6b3e7 judged (its DEF has the same digest). It holds 41,580
standard cells without taps and fill, so the caps are 1,663 cells added and
831 moved. It times the base with its SPEF and the ECO constraints before
it changes anything.

The base already met hold at 10 ps, but with little to spare at FF (+4.9 ps
in the flow, and flat timing inside the top read a partition 4 to 6 ps
worse). Five pins were over 120 ps, all at the outputs of base hold cells
(worst ``hold8677/Y`` at 121.0 ps). Repair sized 18 cells up for the
transitions, most of them base delay cells (``HB1xp67`` to ``BUFx2``), and
buffered one net. Hold was then repaired to 8 ps at both corners. The bank
serves all four placements, so we keep that margin here. Hold repair added
705 delay cells. Only the new and resized cells were free during
legalization, and the 13 cells that moved are all resized ones. 1,441 nets
were routed again, and detailed routing ended with no violations.

==============================  =================  =================
figure (flow, 10 ps)            base               ECO
==============================  =================  =================
hold SS, WNS / TNS / failing    +14.9 / 0 / 0      +36.7 / 0 / 0
hold FF, WNS / TNS / failing    +4.9 / 0 / 0       +11.8 / 0 / 0
setup SS, WNS                   +30.8 ps           +30.8 ps
pins over 120 ps                5                  0
hold cells                      1,095, 1.14%       1,800, 1.79%
cells added / resized / moved                      706 / 21 / 13
==============================  =================  =================

Sign-off (``--only sdc,constrained,exceptions`` and ``--only
frozen,slack,electrical``, then ``frozen,placement,goals``) passed every
item. It reads the ECO constraints as intended (``set_max_transition
0.120000``, ``set_clock_uncertainty -hold 0.010000``), and counts exactly
the stage's figures::

    figures: cells_added=706 cells_removed=0 cells_resized=21 cells_moved=13 nets_rerouted=1479
    hold/func/FF pass 0.011425 ns (at least 0), park_eligible_q[0]$_SDFF_PP0_/QN to pq_line[7][8]$_DFFE_PP_/SI
    slew/func/SS pass 0 pins over; worst _59744_/A1 0.1041 ns (at most 0.12)

Sign-off's setup slack is +37.0 ps at SS and its hold slack +36.2, +20.6
and +11.4 ps at SS, TT and FF. The equivalence check proves the ECO netlist
equal to the frozen RTL, and two runs gave the same DEF (md5
``4e60d236...``). The targets script reads 6.7% SLVT and 1.79% hold cells
against the 8% of an ECO database.

Flat timing of the ECO'd hierarchy, with every bank placement on this
database, passed at both corners and in both modes. Its worst register hold
at FF is +4.7 ps, in the top's spine, so no bank path is worse (see the
top's ECO record).

Not run or open
---------------

* No whole sign-off run has judged the ECO database yet, so IR drop, the
  deck checks and sign-off's own equiv and rtl checks are still open.
