Bank partition, sign-off on its final RTL
=========================================

The bank was rebuilt from synthesis to GDS on the RTL of commit ae8d9be
(``PUB_DEPTH`` 4) with the denser grid and the pin rules of commit 1fdeb88,
and the whole sign-off ran once with ``--record``. It passed::

    SIGNOFF PASS l2p_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_request_rate_mps=800 bench_resident_lookup_cycles_max=22 synth_cells=34872
             cell_area_um2=6326.8 power_mw=39.858 setup_slack_ns=0.047277 hold_slack_ns=0.011133

The first run of the same database, before the pending list was cleaned,
had failed only on rows that no longer failed and on ``bank_id``, which no
logic reads; ``bank_id`` is now listed under ``[[allow]]`` with its reason.

========================================  ==============================
figure                                    value
========================================  ==============================
setup slack SS / TT / FF, func            +47.3 / +185.7 / +227.5 ps
hold slack SS / TT / FF                   +25.8 / +17.6 / +11.1 ps
clock skew, port skew, clock-pin slew     26.4 ps, 10.2 ps, 33.5 ps
static IR drop (workload)                 0.31% (limit 1.0%)
power on the workload (TT)                39.9 mW, of it 32.0 mW SRAMs
line and branch coverage                  97.0% and 97.8%
mutants caught, all and control           86.7% and 85.0%
router violations, DRC, LVS               0, pass, pass
placed cells, utilization (sign-off's)    42,478, 88.2%
========================================  ==============================

Two notes of the run matter. Paths through the SRAMs rest on their
typical-only timing view, so those slacks are estimates, and the SRAM
power is the 5 mW per macro that the specification states. The sign-off
passes, but the bank is far over its planned utilization: 79.9% by the
plan's definition against 48%, because the bank has 34,872 cells against
the planned 25,000. The outline is derived from this measured area at RTL
freeze, and the utilization target stays open until then.
