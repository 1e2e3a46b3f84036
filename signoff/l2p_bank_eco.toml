include = "signoff/l2p_bank.limits.toml"
design = "designs/l2p_bank.json"

[files]
synth = "build/bank/synth/netlist.v"
def = "build/bank/eco/eco.def"
gds = "build/bank/eco/eco.gds"

# Modes of the second stepping
[[mode]]
name = "func"
sdc = ["constraints/l2p_bank.eco.func.sdc", "constraints/partition_drive.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2p_bank.eco.scan_shift.sdc", "constraints/partition_drive.sdc"]

# Port budgets of the partition, derived from the spine in its SDC
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Structure
[[allow]]
what = "unread_input"
names = ["bank_id"]
reason = "the plan gives every bank placement its number as a tied port, but the top steers requests and routes every link by bank, so no logic inside the bank reads it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after the floorplan and global placement"

# ECO against the routed base database
[frozen]
start = "build/bank/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the second stepping adds and resizes data-path cells on the routed base database, and keeps its function, floorplan, pins, macros, clock tree and scan chains"

# At most 4% of the base database's 41,580 cells added and 2% moved
[[goal]]
figure = "cells_added"
max = 1663

[[goal]]
figure = "cells_moved"
max = 831

# Power
# The workload run repeats its traffic at 13 seeds for the latency bound;
# power is taken from the sustained workload at its first seed alone, as
# before.
[power]
workload = "+test=workload +seed=1"
