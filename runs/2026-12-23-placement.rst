First placement of every level at the specification's clocks
=============================================================

Each level was placed from its synthesized netlist at the slow corner with
scan flops swapped in, the clock gates, 5% derates and the setup
uncertainties, and timed with placement parasitics and ideal clocks. The
runs used the work tree of commit cf57f18 with the bank and top RTL that was
committed shortly after (12662af and a09e0ae), at ``PUB_DEPTH`` 6, so the
figures are marked ``cf57f18+``.

The bank and the overflow partition met their clock at the first
placement. The top did not: placement pulled the reset control and the
response FIFO east along the north spine, to x 281 to 538 um, away from the
hub and the fabric pins::

    first placement   core_clk WNS -142 ps
    worst path        u_reset_ctrl.u_core_fab_sync.stage2 -> u_response_fifo.store_word[35]

A hub region for the crossing FIFOs, the fabric side, the reset control, the
configuration decoder and the steering kept that logic beside its pins and
gave -57 ps (core) and -95 ps (fabric). A repair after legalization and a
placement density of 0.8 closed the rest. A wider region that also held the
merge and the fill and evict unit over the spines failed legalization and
was dropped.

=========  ===============  ================  ========================================
level      first placement  final placement   worst path after
=========  ===============  ================  ========================================
bank       +56.7 ps         +56.7 ps          message queue read pointer to msg_committed
overflow   +190.7 ps        +190.7 ps         allocator none_free to free_count
top, core  -142 ps          +42.7 ps          reset synchronizer to response FIFO word
top, fab                    +126.5 ps         RESET scan index to resp_data
=========  ===============  ================  ========================================

Placed cells were 43,155 (bank, 81.6% utilization), 16,119 (overflow,
61.8%) and 33,965 (top, 28.8%). Every level is within the 5% of its period
that the trial netlist asks for. The two tightest top paths were then
shortened in the RTL (commit b38b0e6): the merge's FIFO write now comes from
registers, and the RESET scan reads its tag bit a cycle ahead. Clock tree,
routing and hold were not part of these runs.
