source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
open_corner_stage 0
if {$area_recovery} {
  enable_area_recovery
}
remove_dead_drivers

# SRAM clocks off the net
set macro_clocks [detach_macro_clocks fakeram_256x128 clk]

# Register tree
# Buffers only, so that every leaf keeps the clock's polarity. Sign-off
# allows 60 ps of clock slew at the typical corner, and an aim of 55 ps at
# the slow one left a crowded bank leaf at 61 ps after routing, so the aim
# is 45 ps. The skew bound of 25 ps keeps the links' port registers within
# 30 ps of their mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L {*}[tree_limits 45 25]

# SRAM clocks on the tree
attach_macro_clocks $macro_clocks BUFx8_ASAP7_75t_L

# Input buffers
buffer_bare_inputs BUFx2_ASAP7_75t_R
detailed_placement

# Chains by leaf
for {set k 0} {$k < $chain_count} {incr k} {
  regroup_chain_by_leaf scan_out\[$k\]
}

# Port budgets behind the tree
set ::clock_tree_built 1
read_tree_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_figures
report_corner_timing

# Repair
# Hold is padded to 3 ps only. A 10 ps margin padded over 5,000 near misses
# in the overflow partition and took more than the 6% share of cell area.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 3
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_timing
report_clock_figures
report_hold_cells
report_utilization
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/hold_paths.txt
save_stage
