Overflow partition, clock tree and hold repair
==============================================

The first clock stage on the placed overflow partition stopped in hold
repair. The tree itself was good (latency 224 to 244 ps at SS, 20 ps of
skew), but 9,764 endpoints missed hold before repair, and hold repair hit
its buffer cap (RSZ-0060) at 1,130 buffers with -216 ps left::

    [INFO RSZ-0046] Found 9764 endpoints with hold violations.
    final |  3 | 1130 | 0 | +0.9% | -6.281 | -3063.252 | ...beat\[85\]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were found in the endpoint list.

* Most endpoints were SE pins, timed from scan_en with an input delay of
  0 against clock latency of about 230 ps. The layout constraints leave
  scan_en free so that shift paths get hold repair, but both sign-off modes
  hold it constant, so its hold checks at the flops and clock gates are not
  real. The stages behind the tree now add ``set_false_path -hold -from
  scan_en``. Shift paths (QN to SI) are still repaired.
* The shift paths were the rest: 1,549 SI pins missed hold at FF. A shift
  path between flops on different leaves takes 5% derate on each side of
  about 225 ps of unshared tree, which is 20 ps of pessimism. Each chain
  now keeps its flops, its ends and its last flop, and the others are
  regrouped by leaf net after the tree is built, the leaves in the order in
  which the chain first reached them.

The hold margin is 3 ps at the tree and at global route, which keeps the
padding of near misses out of the 6% budget. The SRAM clock pins are taken
off the net before the tree and get a buffer of their own after it, fed from
the net above the nearest register leaf buffer.

=================================  ===========  =============  ===========
Run                                SS setup ps  FF hold ps     hold cells
=================================  ===========  =============  ===========
scan_en hold counted               157          stopped        1,130 (cap)
scan_en excepted, margin 10        140          -10.9          3,741, 6.31%
chains regrouped, margin 3         135          +8.3           1,105, 2.09%
=================================  ===========  =============  ===========

Figures are on placement estimates with both corners loaded. The port inputs
(157 D pins) still need about 60 ps at SS, because the input delay counts
from the mean arrival with its early derate and the capture flop takes the
late one. Sign-off's port skew window was not checked at this stage.
