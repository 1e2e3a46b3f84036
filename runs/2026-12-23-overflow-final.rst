Overflow partition, final stage and sign-off
============================================

The overflow partition was taken from its placement through the tree,
routing and fill to a final DEF, and KLayout streamed it to GDS with the
kit's cell layouts. Every cut layer from V1 to V5 kept its vias (V1 560,259,
V5 12,248 shapes in the wiring). The whole sign-off ran three times.

The first run failed structure, equiv and rtl on one cause. The scan outputs
had been tied low and buffered before the chains took them over, and the tie
and its eight buffers stayed behind driving nothing, on nets that kept the
ports' names. The netlist written from the DEF then gave each scan_out a
second driver, and the last flop of each chain read its own output wrong::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    fail registers: 14 of 6209 registers' next states differ from the synthesised netlist: u_allocator.found_block[0], ...

The clock stage now removes buffers, inverters and ties that drive nothing
(9 cells here). Electrical failed on in_valid, which reached a gate straight
from its pin::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid

The clock stage now puts a buffer beside each input that reaches logic
other than registers and buffers (in_valid, core_rst_n and scan_en), under
dont_touch so that repair keeps it.

============================  =====================  =====================  =====================
Figure                        first run              second run             third run
============================  =====================  =====================  =====================
setup slack SS / TT / FF, ns  0.126 / 0.205 / 0.246  0.145 / 0.218 / 0.251  0.120 / 0.200 / 0.241
hold slack SS / TT / FF, ns   0.024 / 0.017 / 0.012  0.023 / 0.016 / 0.011  0.019 / 0.012 / 0.008
clock skew, ns                0.020                  0.019                  0.018
port skew, ns                 0.013                  0.011                  0.009
clock slew at TT, ps          37.0                   36.9                   31.0
router violations / DRC       0 / 0                  0 / 0                  0 / 0
cell area, um2                3,518                  3,507                  3,539
failed checks                 11                     7                      1 failed, 6 open
============================  =====================  =====================  =====================

The third run followed a change of the tree's slew aim from 55 to 45 ps,
which the bank needed (one of its leaves read 60.9 ps at TT against the
limit of 60), so that both levels run the same clock stage.

Neither of the last two runs fails in the layout. The function group fails
on the RTL, which the other partitions' commits moved between the runs. In
the third run the bench's workload and rate tests measure a resident lookup
of 25 core cycles (limit 24), so coverage, power and ir cannot run, and
static IR drop and power are not measured. Gate-level simulation stops at
time 0 on the assertion at line 102 of l2p_bank_fifo in the banks of the
level above, on the synthesized netlist as well as the final one, and the
mutant run's RTL answers UNMAPPED where OK_OVERFLOW is due. The record check
wants a row in runs/signoff.csv from a run with --record. These stand in
signoff/pending. Hold cells are 3.6% of cell area (2,055 cells, 129 um2,
delay cells nearly all), under the 6% share. Utilization is 66.7%, against
the planned 52%, which the outline must take up at RTL freeze.

Since sign-off could not measure power or IR drop, we took a vectorless
estimate on the final database (TT, activity 0.1 on every net, 5 mW for each
SRAM, fed over the M6 straps). It is an estimate only, resting on the SRAM's
typical view and a guessed activity. It gives 39 mW, and an IR drop of
1.01% on VDD and 1.36% on VSS, against the partition's share of 1.0%. The
worst drop lies in the 8 um pin channel between SRAM 0 and SRAM 1 (x = 18,
y = 78), where clock leaf buffers sit under a thin part of the grid, so the
grid needs more straps or vias there before the real workload is run.
