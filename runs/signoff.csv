name,figure,value
l2p_bank,bench_request_rate_mps,800
l2p_bank,bench_resident_lookup_cycles_max,22
l2p_bank,cell_area_um2,6326.8
l2p_bank,core_area_um2,13628.5
l2p_bank,die_area_um2,13677
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,2
l2p_bank,hold_slack_ns,0.011133
l2p_bank,period_ns,0.937
l2p_bank,power_mw,39.8576
l2p_bank,setup_slack_ns,0.047277
l2p_bank,synth_cells,34872
l2p_bank,timed_endpoints,30242
l2p_bank,wire_length_um,319086
l2p_overflow,bench_request_rate_mps,800
l2p_overflow,bench_resident_lookup_cycles_max,22
l2p_overflow,cell_area_um2,3543.49
l2p_overflow,core_area_um2,11018.7
l2p_overflow,die_area_um2,11058
l2p_overflow,excepted_endpoints,0
l2p_overflow,exceptions,2
l2p_overflow,hold_slack_ns,0.010964
l2p_overflow,period_ns,0.937
l2p_overflow,power_mw,34.8935
l2p_overflow,setup_slack_ns,0.141305
l2p_overflow,synth_cells,14042
l2p_overflow,timed_endpoints,26366
l2p_overflow,wire_length_um,184698
