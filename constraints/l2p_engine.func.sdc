# l2p_engine, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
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

# Scan off
# scan_en must be low in functional operation, and its paths are timed in scan_shift.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival fab_clk]
set core [at_mean_arrival core_clk]

# Request and response ports
set fabric_inputs [get_ports {req_valid req_opcode* req_slot* req_entry* req_addr* req_tag* resp_ready}]
set fabric_outputs [get_ports {req_ready resp_valid resp_status* resp_tag* resp_data*}]
set_input_delay {*}$fabric -max 560 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Fill and evict ports
set core_inputs [get_ports {fill_valid fill_slot* fill_plain fill_last fill_data* evict_ready}]
set core_outputs [get_ports {evict_valid evict_slot* evict_plain evict_last evict_data* fill_ready}]
set_input_delay {*}$core -max 375 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 420 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan ports
# Chains 0 to 7 are core chains and chain 8 the fabric chain. Outside shift
# they get the budgets of the fill and evict ports, which cover both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 375 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 420 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 560 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Reset inputs
# Both resets assert at any time and reach only the first stage of their
# synchronizers, so they get a bound of one core cycle less margin and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Clock-domain crossings
# Gray pointers, the reset handshake and the synchronized resets cross between
# the two asynchronous clocks. FIFO words are read only after their pointer has
# passed two synchronizer stages. Every such path is bounded to 900 ps so that
# a pointer bit settles within one core cycle, and hold is not checked across.
set_max_delay 900 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
