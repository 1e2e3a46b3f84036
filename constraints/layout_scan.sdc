# Layout only, read after a level's functional constraints

# Scan enable
# scan_en is left free here so that repair also sees the shift paths and pads
# their hold at the functional clocks. The sign-off modes hold it by case
# analysis. Its tree gets the whole cycle, since in test it settles long
# before the capture edge.
unset_case_analysis [get_ports scan_en]
foreach clock [all_clocks] {
  set_input_delay -clock $clock -add_delay 0 [get_ports scan_en]
}

# Both sign-off modes hold scan_en constant, and in test it changes many
# cycles ahead of a capture edge, so its hold checks at the scan flops and
# clock gates are not repaired. The shift paths from flop to flop still are.
set_false_path -hold -from [get_ports scan_en]
