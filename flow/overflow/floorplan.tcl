source flow/lib.tcl
source flow/overflow/setup.tcl
open_netlist

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
make_routing_tracks
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# SRAMs
place_indexed_macros fakeram_256x128 $sram_pattern $sram_places

# Taps
# The kit has no endcap cell, so the tap also closes each end of a row piece
# and even the pin channels get a tap at both ends.
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y
add_missing_taps TAPCELL_ASAP7_75t_R 25

# Scan flops
swap_scan_flops scan_en

# Power grid
source flow/overflow/pdn.tcl

# Pins
# Pins are placed after the grid and keep clear of the M5 straps, which end
# at the core edge, where a pin between two of them cannot be reached.
# Both links of the overflow store run on the south spine and leave south.
# The free block count, clock, reset and scan leave north over the column.
lassign $datapath_column west east
lassign $south_span south_west south_east
set middle [expr {($west + $east) / 2}]
set control_ports [get_ports {core_clk core_rst_n scan_en scan_in* scan_out*}]
set south_ports [get_ports {in_* out_*}]
set_io_pin_constraint -pin_names $control_ports -region top:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names [get_ports free_blocks*] -region top:$west-$east
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_west-$south_east
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 {*}[strap_exclusions M5 0.13]

report_utilization
save_stage
