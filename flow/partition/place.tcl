source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
open_stage
if {$area_recovery} {
  enable_area_recovery
}

# First placement
global_placement -timing_driven -density $placement_density

# Scan chains
set columns [split_by [scan_flops_of core_clk] $chain_count 0]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set flops [order_down_and_up [lindex $columns $k]]
  stitch_chain [net_of_port scan_in\[$k\]] $flops scan_out\[$k\]
  lappend chains $k $flops
}
report_chains $chains

# Placement with the chains
global_placement -incremental -timing_driven -density $placement_density
check_after_global_placement

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# Repair after legalization
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
check_supply_grid

# Reports
report_utilization
report_placed_timing $::env(RESULT_DIR)/paths.txt
save_stage
