Top clock tree
==============

The sign-off run at 1c6b3e7 measured a mean insertion delay of 931 ps at SS
for the top's own registers, about one period. We read the routed tree
before changing it. The core trunk enters on the west edge and reaches the
overflow store's clock pin through 25 buffers (BUFx4 to BUFx12f, 40 um
apart, about 27 ps each), 750 ps in all. The tree builder takes each
partition's insertion delay from its timing view (224.1 ps for the bank,
211.0 ps for the overflow store) and balances the partitions' registers, not
their pins, against the top's registers, so every register of the strip
was balanced to about 980 ps. Routed, the top's registers spread over 116
ps. The spine's gated registers sit one ICGx3 and a BUFx16f-rooted tree
below their gate (95 to 120 ps), and trailed the partitions' registers by 25
ps on average and 44 ps at most. The partitions at the east end ran 23 ps
ahead of the top registers that launch into them.

Each attempt was built from the committed placement, judged at the clock
tree and on global routes, and taken to the final stage. Figures are from
the routed design at SS with the final extraction unless named otherwise.
"Offset" is the spine's gated registers against the partitions' registers,
mean and worst; setup and hold are the flow's final report.

==============================  =========  ======  ===========  =======  ========  ===========
attempt                         insertion  spread  offset       setup    hold FF   global route
==============================  =========  ======  ===========  =======  ========  ===========
before (1c6b3e7)                981 ps     116 ps  +25 / +44    +21.6    +5.4      setup +9.0
1 trunk on M7, 100 um buffers   794        72      +34 / +67    +45.9    +2.3      setup +0.1
2 late gates fed from upstream  n/a        n/a     n/a          n/a      n/a       spread 173
3 trunk and partition clocks    796        60      +15 / +41    +45.5    +0.8      setup +15.3
==============================  =========  ======  ===========  =======  ========  ===========

1. The trunk was built for M7 wires (``set_wire_rc -clock -layer M7`` during
   the build) with only BUFx12f and BUFx16f, up to 100 um apart. Insertion
   fell by 187 ps and the spread by 44 ps, but the tree builder left the
   partitions' registers 8 to 31 ps ahead of their launching registers at
   the clock tree, and 3 to 42 ps once routed. A variant with
   ``repair_clock_tree`` after the build changed no partition offset and
   missed setup by 69.4 ps on global routes.
2. Each clock gate whose registers were more than 8 ps late was fed from the
   tree net one level up, through a buffer beside it. A level is about 30
   ps, so the gates overshot, and on global routes the top's registers
   spread over 173 ps against 139 before. Dropped at global route.
3. Attempt 1, and then each partition whose registers lead its launching
   registers by more than 8 ps at the clock tree gets one BUFx12f (about 20
   ps) on its clock pin per 20 ps of lead: banks 1 and 3 and the overflow
   store one each, bank 2 two. At the clock tree the offsets fell from -8
   to -31 ps to within 5 ps, and routed from 39 ps apart to 33.

Attempt 3 was then built by make at the pinned eight threads (1caa82d). Its
final database is the same as at four threads. A first build with hold
repaired to 5 ps on global routes missed setup there by 53 ps, on the south
beat chains into bank 2 and the overflow store, and was stopped. With the
committed 3 ps it met the gate at +15.3 ps. Sign-off timing of the top
(slack, clocks and electrical only):

=====================  ==========  ==========
figure                 1c6b3e7     1caa82d
=====================  ==========  ==========
clock_latency_ns       0.931       0.763
setup slack, SS        +3.2 ps     +46.7 ps
hold slack, FF         +3.8 ps     +3.3 ps
hold slack, TT         n/a         +2.3 ps
port skew              17.1 ps     10.3 ps
clock slew             30.5 ps     32.8 ps
hold cells             2.20%       1.07%
=====================  ==========  ==========

Sign-off's clock_skew_ns stays at 109 ps, since it counts the four spine
reset registers that launch 100 ps early on purpose. The gated registers
still trail the partitions by up to 41 ps, because each gate drives a tree
of its own that the builder balances only as a whole. Global-route timing
of this tree still reads the gated trees about 100 ps slower than the
extraction does, so the gate there is kept at its 2% of the period.
