include = "signoff/l2p_overflow.limits.toml"
design = "designs/l2p_overflow.json"

[files]
synth = "build/overflow/synth/netlist.v"
def = "build/overflow/eco/eco.def"
gds = "build/overflow/eco/eco.gds"

# Modes of the second stepping
[[mode]]
name = "func"
sdc = ["constraints/l2p_overflow.eco.func.sdc", "constraints/partition_drive.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/l2p_overflow.eco.scan_shift.sdc", "constraints/partition_drive.sdc"]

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

# Bench
# The bench of record is the store's own (l2p_overflow_tb, named in the
# design description), which drives and checks the links message by message
# as the four banks would. The store's answers echo the line of each message,
# and its spill credits count past 8 only with more than 8 beats in a spill
# queue; no bank reads the echo, and inside the engine a queue never holds
# more than 3 beats, since each outbox passes a bank at most two credits per
# destination, so only this bench reaches either. Its workload run gives the
# power, with link rates at least those of the engine's workload
# (tests/link_rates). The engine bench still tests the store inside the top,
# through signoff/l2p_engine.toml.

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after the floorplan and global placement"

# ECO against the routed base database
[frozen]
start = "build/overflow/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the second stepping adds and resizes data-path cells on the routed base database, and keeps its function, floorplan, pins, macros, clock tree and scan chains"

# At most 4% of the base database's 18,951 cells added and 2% moved
[[goal]]
figure = "cells_added"
max = 758

[[goal]]
figure = "cells_moved"
max = 379
