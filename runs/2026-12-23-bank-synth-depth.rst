Bank synthesis and the pending-update buffer depth
===================================================

The first synthesis of the full bank, at the planned depth of 6, gave 36,650
cells against the plan's 25,000. The buffer depth is the parameter that
moves size most, so we synthesized the bank at the ends of the accepted
range and at the plan's value, with everything else equal (slow corner, LVT,
RVT and SLVT, flops from LVT, registers kept, 937 ps clock). Each run used a
copy of the RTL of commit 12662af with only ``PUB_DEPTH`` in the package
changed.

=========  =======  =====  ================  =============
PUB_DEPTH  cells    flops  area um2 (cells)  SLVT share
=========  =======  =====  ================  =============
4          34,643   7,174  10,599 (5,094)    7.5%
6          36,650   7,771  10,983 (5,478)    10.2%
8          39,215   8,357  11,431 (5,926)    6.8%
=========  =======  =====  ================  =============

Area includes the four SRAMs (5,505 um2). Depth 4 comes nearest to 25,000
cells, so ``PUB_DEPTH`` is now 4. The bank still stands about 39% over its
planned size at that depth. Most of the excess is storage that the links and
the pipeline need: the request, fill and answer queues, eight pipeline
records, and the buffer's and holding registers' PAs (about 2,300 flops at
depth 6). The plan's estimate of 4,600 flops left these out. Nothing was
added or cut to approach the planned size.

The overflow partition (14,042 cells) and the top's own logic (21,671
cells, partitions as black boxes) were synthesized once at the first pass and
have no depth dependence. The top stands at about twice its planned 11,000
cells, mostly the hub's evict buffers, the response merge queues and the
outboxes that the credit counts call for.

A fitting update ran every 2.02 cycles at depths 4, 6 and 8 in the bank's
own harness, so depth 4 keeps the rated update rate. Nothing here was placed;
placement of the new depth follows.
