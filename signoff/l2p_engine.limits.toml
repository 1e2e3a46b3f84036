# Sign-off limits of the top level, from the specification
kind = "block"
kit = "asap7"
cells = 22000                      # twice the planned 11,000 of its own

[limits]
ir_drop_pct = 1.5                  # this level's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_slew_ns = 0.160                # data nets; the SDC also sets 80 ps on clock nets
max_delay_ns = 0.9                 # crossings and asynchronous inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.040]

# fabric inputs 560 ps, fabric outputs 500 ps
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core inputs 375 ps, core outputs 420 ps
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"

# sustained workload of the bench
[[goal]]
figure = "bench_request_rate_mps"
min = 800

[[goal]]
figure = "bench_resident_lookup_cycles_max"
max = 24

# Outline fixed at RTL freeze: the 6:1 strip, 865 x 144.5 um
[[goal]]
figure = "die_area_um2"
min = 124991
max = 124994

[[goal]]
figure = "strip_aspect_ratio"
value = "die_width_um / die_height_um"
min = 5.9
max = 6.1
