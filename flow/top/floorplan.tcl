source flow/lib.tcl
source flow/top/setup.tcl
open_netlist

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
make_routing_tracks
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Partitions
place_indexed_macros l2p_bank $bank_pattern $bank_places
place_indexed_macros l2p_overflow $overflow_pattern $overflow_places

# Taps
# The kit has no endcap cell, so the tap also closes each end of a row piece
# and even the pin channels get a tap at both ends.
lassign $partition_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y
add_missing_taps TAPCELL_ASAP7_75t_R 25

# Scan flops
swap_scan_flops scan_en

# Hub region
set block [ord::get_db_block]
set hub [odb::dbRegion_create $block hub]
$hub setRegionType INCLUSIVE
foreach box $hub_boxes {
  odb::dbBox_create $hub {*}[lmap value $box { ord::microns_to_dbu $value }]
}
set members [dict create]
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $hub_units} {
    $hub addInst $inst
    dict incr members $unit
  }
}
foreach unit $hub_units {
  if {![dict exists $members $unit]} {
    error "hub unit $unit has no instances"
  }
}
puts "hub region holds $members"


# Power grid
source flow/top/pdn.tcl

# Pins
# Request, response, clock, reset and scan enter on the west edge, fill and
# evict on the south edge under the hub. No other edge has pins. They are
# placed after the grid and keep clear of the straps on their own layers,
# since a pin between two straps that end at the core edge cannot be reached.
set west_ports [get_ports {req_* resp_* core_clk fab_clk core_rst_n fab_rst_n scan_*}]
set south_ports [get_ports {fill_* evict_*}]
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:0-$hub_east
set exclusions [concat [strap_exclusions M5 0.13] [strap_exclusions M6 0.13] [strap_exclusions M7 0.13]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0.5 {*}$exclusions

report_utilization
save_stage
