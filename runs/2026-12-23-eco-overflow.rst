Overflow store ECO for the second stepping
==========================================

The overflow store's routed base database is the one that the sign-off at
1c6b3e7 judged. It holds 18,951 standard cells without taps and fill, so its
ECO may add 758 cells and move 379. At the second stepping's 120 ps limit,
131 pins of the base were over, worst
``g_bank[1].u_queue.head_data[115]$_DFF_P_/SI`` at 141.0 ps. 47 of them are
pins of base hold cells, and the rest flop outputs, repair buffers and the
gate inputs that they drive. Hold met 10 ps of uncertainty at both corners
(+5.8 ps at FF).

The first run repaired the transitions and then hold to 8 ps, as in the
bank. Repair resized 157 cells and buffered 50 nets. Most of the resized
cells were base hold cells taken from ``HB1xp67`` to ``BUFx2``, which gave
up their delay, so hold repair then added 875 delay cells. That made 925
cells added, over the cap of 758, and two pins were left over 120 ps after
routing. That run and two trials on a scratch copy, with the
same transition repair, show how the count follows the margin:

==============  ============  ============  ===========
hold margin     cells added   hold FF WNS   pins over
==============  ============  ============  ===========
8 ps            925           +12.0 ps      2
4 ps            468           +10.4 ps      0
0 ps            133           +8.6 ps       0
==============  ============  ============  ===========

Hold is now repaired to 4 ps in the overflow store. That keeps 10.4 ps at
FF alone, which covers the 4 to 6 ps by which flat timing reads a partition
worse. It is the run that ``make eco-overflow`` gives (twice the same DEF,
md5 ``be35bf53...``). 1,186 nets were routed again with no violations.

==============================  =================  =================
figure (flow, 10 ps)            base               ECO
==============================  =================  =================
hold SS, WNS / TNS / failing    +19.5 / 0 / 0      +32.4 / 0 / 0
hold FF, WNS / TNS / failing    +5.8 / 0 / 0       +10.4 / 0 / 0
setup SS, WNS                   +114.5 ps          +114.4 ps
pins over 120 ps                131                0
hold cells                      2,146, 3.68%       2,564, 4.36%
cells added / resized / moved                      468 / 163 / 49
==============================  =================  =================

Sign-off passed sdc, constrained, exceptions, frozen, slack and electrical,
and both cell goals::

    cells_added pass 468 (at most 758)
    cells_moved pass 49 (at most 379)
    hold/func/FF pass 0.010108 ns (at least 0), g_bank[3].u_queue.head_valid$_SDFF_PP0_/QN to ...
    slew/func/SS pass 0 pins over; worst rebuffer517/A 0.1076 ns (at most 0.12)

Setup slack there is +116.2 ps at SS, and hold slack +31.7, +17.4 and
+10.1 ps at SS, TT and FF. Of the 163 cells resized in the end, 116 are
base hold cells. The ECO netlist is equivalent to the frozen RTL. The
targets script reads 0.2% SLVT and 4.41% hold cells, of 8%.

Not run or open
---------------

* The goals run errored on ``die_area_um2``, which only the placement check
  measures, and was not rerun with it.
* No whole sign-off run has judged the ECO database yet, so IR drop, the
  deck checks and sign-off's own equiv and rtl checks are still open.
  Flat timing of the ECO'd hierarchy passed (see the top's ECO record).
