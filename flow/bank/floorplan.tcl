source flow/lib.tcl
source flow/bank/setup.tcl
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
source flow/bank/pdn.tcl

# Pins
# Pins are placed after the grid and keep clear of the M5 straps, which end
# at the core edge, where a pin between two of them cannot be reached.
# Request and response links leave north and the inbound and outbound links
# south, both over the datapath column. Clock, reset, bank number and scan
# sit in the middle of the north edge.
# Release 1.0's pins keep their places (flow/bank/pins.txt), so that the top
# sees the same partition edges; only pins new since then are placed here.
set table [open flow/bank/pins.txt]
set lines [split [read $table] "\n"]
close $table
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name layer x y width height
  if {[get_ports -quiet $name] eq ""} continue
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
lassign $datapath_column west east
set middle [expr {($west + $east) / 2}]
set control_ports [get_ports {core_clk core_rst_n bank_id* scan_en scan_in* scan_out*}]
set north_ports [get_ports {rq_* rs_*}]
set south_ports [get_ports {in_* out_*}]
set_io_pin_constraint -pin_names $control_ports -region top:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names $north_ports -region top:$west-$east
set_io_pin_constraint -pin_names $south_ports -region bottom:$west-$east
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 {*}[strap_exclusions M5 0.13]

report_utilization
save_stage
