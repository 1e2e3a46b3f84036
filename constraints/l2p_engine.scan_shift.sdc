# l2p_engine, scan shift mode (ps, fF)

# Clocks
# The tester drives both clock ports from its one 100 MHz shift clock, in
# phase.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 5 [get_clocks {core_clk fab_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set core [at_mean_arrival core_clk]

# Scan ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Functional ports
# The tester holds them with the same 4 ns as the scan ports.
set fabric_inputs [get_ports {req_valid req_opcode* req_slot* req_entry* req_addr* req_tag* resp_ready}]
set fabric_outputs [get_ports {req_ready resp_valid resp_status* resp_tag* resp_data*}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set core_inputs [get_ports {fill_valid fill_slot* fill_plain fill_last fill_data* evict_ready}]
set core_outputs [get_ports {evict_valid evict_slot* evict_plain evict_last evict_data* fill_ready}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Reset inputs
# Both resets assert at any time and reach only the first stage of their
# synchronizers, so they keep the functional bound and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Scan enable
# One budget against the core clock serves the flops of both domains, since
# the two clock ports take the same tester edge in shift.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Clock-domain crossings
# Register paths between the domains keep the functional bound of 900 ps and
# no hold check, as in func. Paths from the ports are timed at the tester's
# period in both domains. No chain crosses domains.
set_max_delay 900 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [all_registers -clock fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks fab_clk]
