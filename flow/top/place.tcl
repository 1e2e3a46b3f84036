source flow/lib.tcl
source flow/top/setup.tcl
open_stage

# First placement
global_placement -timing_driven -density $placement_density

# Scan chains
# Chains 0 to 7 leave the overflow store and thread the top's own core flops
# west to scan_out. Chain 8 holds the fabric domain alone.
set overflow [lindex [find_macros_of l2p_overflow] 0]
set bands [split_by [scan_flops_of core_clk] $core_chain_count 1]
set chains {}
for {set k 0} {$k < $core_chain_count} {incr k} {
  set flops [order_east_to_west [lindex $bands $k]]
  stitch_chain [net_of_pin [$overflow getName] scan_out\[$k\]] $flops scan_out\[$k\]
  lappend chains $k $flops
}
set flops [order_east_to_west [scan_flops_of fab_clk]]
stitch_chain [net_of_port scan_in\[$fabric_chain\]] $flops scan_out\[$fabric_chain\]
lappend chains $fabric_chain $flops
report_chains $chains

# Placement with the chains
# Each chain's first flop is held where the first placement put it. Left
# free, the wire from the overflow store's scan_out pin pulled one from the
# south spine 116 um north, and a clock tree leaf with it.
set heads [lmap {k flops} $chains { lindex $flops 0 }]
foreach inst $heads {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -density $placement_density
check_after_global_placement
foreach inst $heads {
  $inst setPlacementStatus PLACED
}

# Hub region released
# The region keeps every cell that is not a member out of the hub, so the
# repair and clock buffers of the hub's own registers would land east of it
# and each add a net across its edge. Global placement has clustered the
# hub's logic by now, so the region goes before the first repair.
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Reset registers beside the partitions
# The partitions give the wire from the spine's reset register to their
# core_rst_n pin about 150 ps, and placement left one register 210 um from
# a bank that it drives.
place_registers_at_partition_pins core_rst_n 1.0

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
