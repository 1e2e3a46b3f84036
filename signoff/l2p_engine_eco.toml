include = "signoff/l2p_engine.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/netlist.v"
def = "build/top/eco/eco.def"
gds = "build/top/eco/eco.gds"

# Modes of the second stepping
[[mode]]
name = "func"
sdc = ["constraints/l2p_engine.eco.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2p_engine.eco.scan_shift.sdc"]

# Port budgets beyond the specification's
# Scan ports outside shift take the fill and evict budgets, and in shift every
# port has the 4 ns that the tester gives the scan ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros and the ECO'd partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "l2p_bank"
lef = "build/bank/eco_views/l2p_bank.lef"
gds = "build/bank/eco/eco.gds"
lib = { slow = "build/bank/eco_views/l2p_bank_slow.lib", typical = "build/bank/eco_views/l2p_bank_typical.lib", fast = "build/bank/eco_views/l2p_bank_fast.lib" }

[[macro]]
name = "l2p_overflow"
lef = "build/overflow/eco_views/l2p_overflow.lef"
gds = "build/overflow/eco/eco.gds"
lib = { slow = "build/overflow/eco_views/l2p_overflow_slow.lib", typical = "build/overflow/eco_views/l2p_overflow_typical.lib", fast = "build/overflow/eco_views/l2p_overflow_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func", "scan_shift"]
reason = "both resets assert asynchronously at the pins and reach only two-stage synchronizers in each domain, in shift as in functional operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
gated_by = ["u_reset_ctrl.command[1]", "u_reset_ctrl.answer[1]"]
reason = "Gray pointers of the request and response FIFOs, each read through a two-stage synchronizer; both stages are cleared by the reset handshake's CLEAR step of their own domain (command[1] on the core side, answer[1] on the fabric side)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.fab_request", "u_reset_ctrl.command", "u_reset_ctrl.answer", "u_resp_merge.core_open", "u_steer.hold", "u_resp_merge.slot_request", "u_resp_merge.slot_soft"]
reason = "reset handshake between the domains and the core side's open flag, each a level held until the other side answers; the banks' park-room hold, a level that only stops the request port, whose margin covers the synchronizer's three fabric cycles; and the merge's slot-token toggle and soft level, a toggle that changes again only after the marked token that answers it has had its response cycle at the merge, and a level that only lets the fabric side write tokens into cycles without a request"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_entry*", "u_response_fifo.g_entry*"]
reason = "FIFO words are read only at entries that the synchronized write pointer has passed"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after the floorplan and global placement"

# ECO against the routed base database
[frozen]
start = "build/top/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the second stepping adds and resizes data-path cells on the routed base database, and keeps its function, floorplan, pins, macros, clock tree and scan chains"

# At most 4% of the base database's cells added and 2% moved. The base holds
# placed_cells - cells_added + cells_removed cells, 42,215 for the base of
# this ECO (caps 1,688 and 844), and follows a new base on its own.
[[goal]]
figure = "cells_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 4.0

[[goal]]
figure = "cells_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0

# Power
# The workload run repeats its traffic at 13 seeds for the latency bound;
# power is taken from the sustained workload at its first seed alone, as
# before.
[power]
workload = "+test=workload +seed=1"
