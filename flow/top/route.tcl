source flow/lib.tcl
source flow/top/setup.tcl
open_corner_stage 1

# Pins clear of the straps
clear_pins_of_straps M5 0.1
clear_pins_of_straps M7 0.1

# Global route
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing

# Clock wires across the channels
# 100 ps at global route ended near 185 ps once routed (clock limit 80 ps);
# up to about 95 ps came down under the limit.
global_route -start_incremental
buffer_long_clock_wires 100 BUFx12f_ASAP7_75t_L
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair on global routes
# Long late nets, such as the beat chains between the spine stages, get wider
# wires with free tracks beside them where that gains time.
late_net_rules
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_hold 3
detailed_placement
global_route -end_incremental
check_placement -verbose

# Timing before detailed routing
# Detailed routing starts only with setup nearly met, which the wires seldom
# mend.
estimate_parasitics -global_routing
report_corner_timing
report_clock_figures
report_partition_clocks
report_hold_cells
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/global_route_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(RESULT_DIR)/global_route_hold_paths.txt
set setup_slack [worst_setup_slack]
set period [get_property [get_clocks core_clk] period]
if {$setup_slack < -0.02 * $period} {
  fail_stage "setup misses by [format %.1f $setup_slack] ps on global routes"
}

# Detailed route
detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1

# Reset port buffers
# The raw resets reach only synchronizer first stages, but no clock times
# them, and sign-off counts those registers as logic behind an unbuffered
# port. Put in ahead of the tree, the two buffers moved the timing on
# global routes by about 70 ps, so they go in on the routed design, with
# every other cell held and only their nets routed again.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
foreach port {core_rst_n fab_rst_n} {
  set box [[$block findBTerm $port] getBBox]
  set buffer [insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name reset_port_buffer \
    -net_name reset_port_net -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
  set_dont_touch $buffer
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(RESULT_DIR)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -verbose 1

# Repair on the routed wires
# A hold buffer of the repair on global routes drove a net that the router
# took round a partition, at 272 ps against the 160 ps limit.
repair_routed_timing -rounds 2 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
check_antennas -report_file $::env(RESULT_DIR)/antenna.rpt
save_stage
