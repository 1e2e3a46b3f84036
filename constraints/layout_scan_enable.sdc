# Layout only, read after a level's functional constraints

# Scan enable
# scan_en is freed here so that repair works on its paths to the scan flops
# and the clock gates' test enables. Its delay counts from the mean clock
# arrival, as in sign-off's scan_shift mode, so the hold check is sign-off's
# own. With no outside delay at the functional period, setup leaves the tree
# under 1 ns where shift allows 6 ns.
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
  set_input_delay {*}[at_mean_arrival $clock] -add_delay 0 [get_ports scan_en]
}

# Each domain's flops are timed by the delay of their own clock. The pairings
# with the other domain's flops are no real paths, and under the crossing
# bound they would hold the whole tree to 900 ps after the mean arrival.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] ne [get_name $capture]} {
      set_false_path -from $launch -through [get_nets scan_en] -to $capture
    }
  }
}
