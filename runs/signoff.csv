name,figure,value
l2p_bank,bench_fill_ready_low_cycles_max,0
l2p_bank,bench_forced_token_cycles_per_answer,0.94
l2p_bank,bench_forced_token_gap_min_cycles,16
l2p_bank,bench_one_slot_update_rate_mps,533.7
l2p_bank,bench_overflow_mix_rate_mps,551.5
l2p_bank,bench_request_rate_mps,800
l2p_bank,bench_resident_lookup_cycles_max,22
l2p_bank,bench_spill_updates_per_cycle,0.125
l2p_bank,bench_spill_updates_per_cycle_all_banks,0.055
l2p_bank,bench_waited_answer_cycles_max,722
l2p_bank,cell_area_um2,6428.31
l2p_bank,core_area_um2,18920.5
l2p_bank,die_area_um2,19001.2
l2p_bank,excepted_endpoints,0
l2p_bank,exceptions,1
l2p_bank,hold_slack_ns,0.008174
l2p_bank,period_ns,0.937
l2p_bank,power_mw,39.6134
l2p_bank,setup_slack_ns,0.061306
l2p_bank,synth_cells,35284
l2p_bank,timed_endpoints,38144
l2p_bank,wire_length_um,306461
l2p_bank_eco,bench_fill_ready_low_cycles_max,0
l2p_bank_eco,bench_forced_token_cycles_per_answer,0.94
l2p_bank_eco,bench_forced_token_gap_min_cycles,16
l2p_bank_eco,bench_one_slot_update_rate_mps,533.7
l2p_bank_eco,bench_overflow_mix_rate_mps,551.5
l2p_bank_eco,bench_request_rate_mps,800
l2p_bank_eco,bench_resident_lookup_cycles_max,22
l2p_bank_eco,bench_spill_updates_per_cycle,0.125
l2p_bank_eco,bench_spill_updates_per_cycle_all_banks,0.055
l2p_bank_eco,bench_waited_answer_cycles_max,722
l2p_bank_eco,cell_area_um2,6469.58
l2p_bank_eco,core_area_um2,18920.5
l2p_bank_eco,die_area_um2,19001.2
l2p_bank_eco,excepted_endpoints,0
l2p_bank_eco,exceptions,1
l2p_bank_eco,hold_slack_ns,0.010044
l2p_bank_eco,period_ns,0.937
l2p_bank_eco,power_mw,39.6228
l2p_bank_eco,setup_slack_ns,0.061274
l2p_bank_eco,synth_cells,35284
l2p_bank_eco,timed_endpoints,38144
l2p_bank_eco,wire_length_um,307079
l2p_engine,bench_fill_ready_low_cycles_max,0
l2p_engine,bench_forced_token_cycles_per_answer,0.94
l2p_engine,bench_forced_token_gap_min_cycles,16
l2p_engine,bench_one_slot_update_rate_mps,533.7
l2p_engine,bench_overflow_mix_rate_mps,551.5
l2p_engine,bench_request_rate_mps,800
l2p_engine,bench_resident_lookup_cycles_max,22
l2p_engine,bench_spill_updates_per_cycle,0.125
l2p_engine,bench_spill_updates_per_cycle_all_banks,0.055
l2p_engine,bench_waited_answer_cycles_max,722
l2p_engine,cell_area_um2,7289.94
l2p_engine,core_area_um2,124712
l2p_engine,die_area_um2,124992
l2p_engine,excepted_endpoints,820
l2p_engine,exceptions,13
l2p_engine,hold_slack_ns,0.009042
l2p_engine,max_delays_ns,0.9
l2p_engine,period_ns,0.937
l2p_engine,power_mw,202.523
l2p_engine,setup_slack_ns,0.037818
l2p_engine,strip_aspect_ratio,5.98616
l2p_engine,synth_cells,22385
l2p_engine,timed_endpoints,60059
l2p_engine,wire_length_um,719711
l2p_engine_eco,bench_fill_ready_low_cycles_max,0
l2p_engine_eco,bench_forced_token_cycles_per_answer,0.94
l2p_engine_eco,bench_forced_token_gap_min_cycles,16
l2p_engine_eco,bench_one_slot_update_rate_mps,533.7
l2p_engine_eco,bench_overflow_mix_rate_mps,551.5
l2p_engine_eco,bench_request_rate_mps,800
l2p_engine_eco,bench_resident_lookup_cycles_max,22
l2p_engine_eco,bench_spill_updates_per_cycle,0.125
l2p_engine_eco,bench_spill_updates_per_cycle_all_banks,0.055
l2p_engine_eco,bench_waited_answer_cycles_max,722
l2p_engine_eco,cell_area_um2,7309.3
l2p_engine_eco,cells_added_pct,0.77878
l2p_engine_eco,cells_moved_pct,0.00232472
l2p_engine_eco,core_area_um2,124712
l2p_engine_eco,die_area_um2,124992
l2p_engine_eco,excepted_endpoints,820
l2p_engine_eco,exceptions,13
l2p_engine_eco,hold_slack_ns,0.005603
l2p_engine_eco,max_delays_ns,0.9
l2p_engine_eco,period_ns,0.937
l2p_engine_eco,power_mw,202.577
l2p_engine_eco,setup_slack_ns,0.02667
l2p_engine_eco,strip_aspect_ratio,5.98616
l2p_engine_eco,synth_cells,22385
l2p_engine_eco,timed_endpoints,60059
l2p_engine_eco,wire_length_um,720036
l2p_overflow,bench_cycles,9384
l2p_overflow,cell_area_um2,3541.04
l2p_overflow,core_area_um2,12549.2
l2p_overflow,die_area_um2,12600
l2p_overflow,excepted_endpoints,0
l2p_overflow,exceptions,1
l2p_overflow,hold_slack_ns,0.010151
l2p_overflow,period_ns,0.937
l2p_overflow,power_mw,36.059
l2p_overflow,setup_slack_ns,0.115564
l2p_overflow,synth_cells,14042
l2p_overflow,timed_endpoints,32612
l2p_overflow,wire_length_um,174074
l2p_overflow_eco,bench_cycles,9384
l2p_overflow_eco,cell_area_um2,3570.44
l2p_overflow_eco,core_area_um2,12549.2
l2p_overflow_eco,die_area_um2,12600
l2p_overflow_eco,excepted_endpoints,0
l2p_overflow_eco,exceptions,1
l2p_overflow_eco,hold_slack_ns,0.010108
l2p_overflow_eco,period_ns,0.937
l2p_overflow_eco,power_mw,36.0724
l2p_overflow_eco,setup_slack_ns,0.116198
l2p_overflow_eco,synth_cells,14042
l2p_overflow_eco,timed_endpoints,32612
l2p_overflow_eco,wire_length_um,174452
