Overflow partition, sign-off on the settled RTL
===============================================

The overflow partition, resynthesized from the committed RTL and rebuilt
with the denser grid of commit 1fdeb88, ran the whole sign-off once with
``--record``. Every check but the mutants passed::

    FAIL  mutants      1 of 2 items passed, 499 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL l2p_overflow (not signed off): 26 passed; failed: mutants
    figures: bench_request_rate_mps=800 bench_resident_lookup_cycles_max=22 synth_cells=14042
             cell_area_um2=3543.5 power_mw=34.893 setup_slack_ns=0.1413 hold_slack_ns=0.010964

========================================  ==============================
figure                                    value
========================================  ==============================
setup slack SS / TT / FF, func            +141.3 / +212.3 / +250.3 ps
hold slack SS / TT / FF                   +27.4 / +19.0 / +11.0 ps
clock skew, port skew, clock-pin slew     19.1 ps, 5.0 ps, 29.0 ps
static IR drop (workload)                 0.21% (limit 1.0%)
power on the workload (TT)                34.9 mW, of it 32.0 mW SRAMs
line and branch coverage                  99.4% and 99.0%
mutants caught, all and control           80.0% and 100%
========================================  ==============================

The six survivors sit in the spill queues' credit count and head line, the
server's registered access line, the allocator's release compare and the
clock gate's opening in reset. Each needs a test that reaches it from the
engine's ports, and the item stands in signoff/pending until then.
Utilization is 66.8% by the plan's definition against the planned 52%,
open until the outline is derived.
