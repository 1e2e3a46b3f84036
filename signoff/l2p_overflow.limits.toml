# Sign-off limits of the overflow partition, from the specification
kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000

[limits]
ir_drop_pct = 1.0                  # this level's share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.160                # data nets; the SDC also sets 80 ps on clock nets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[power]
macro_mw.fakeram_256x128 = 5.0

# Outline fixed at RTL freeze: 112.0 x 112.5 um, from the routed cell area at 52%
[[goal]]
figure = "die_area_um2"
min = 12599
max = 12601
