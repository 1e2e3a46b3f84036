source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
open_corner_stage 1
if {$area_recovery} {
  enable_area_recovery
}

# Pins clear of the straps
clear_pins_of_straps M5 0.1

# Global route
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold 3
detailed_placement
global_route -end_incremental
check_placement -verbose

# Timing before detailed routing
# Detailed routing starts only with setup nearly met, which the wires seldom
# mend.
estimate_parasitics -global_routing
report_corner_timing
report_hold_cells
set setup_slack [worst_setup_slack]
set period [get_property [get_clocks core_clk] period]
if {$setup_slack < -0.02 * $period} {
  fail_stage "setup misses by [format %.1f $setup_slack] ps on global routes"
}

# Detailed route
detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $::env(RESULT_DIR)/antenna.rpt
save_stage
